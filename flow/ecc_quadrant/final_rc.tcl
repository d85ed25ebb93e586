# Quadrant mesh resistance

# Give M8 and M9 the extraction rules' sheet resistance, which the platform leaves out, so that the
# final report's drop analysis can read the meshes
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
