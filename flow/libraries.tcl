# The kit's libraries, read the same way by every report, picture and view script
#
# Each timing script loads one corner a session: with several corners loaded, a view or a
# report mixes their delays. Macro views are given as paths in which %corner% stands for the
# corner's name (a path without it is read as it is).

set ::platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner's cell Liberty in the three thresholds, then the macros' views of the same
# corner; gives the corner's process name
proc read_corner_libraries {corner {macro_views {}}} {
    set platform $::platform
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        foreach family {SIMPLE AO OA} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_211120.lib.gz
        }
    }
    foreach pattern $macro_views {
        read_liberty [string map [list %corner% $corner] $pattern]
    }
    return $process
}

# Read the technology and cell abstracts, then the macros' abstracts
proc read_layout_abstracts {{macro_lefs {}}} {
    set platform $::platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# The value of an environment variable, or an empty list where it is not set
proc optional_env {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}
