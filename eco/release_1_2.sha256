c0fcdc1dc6125a5b6982191f08e0c0927523a6b3f498853d9a149cae81014c70  build/quad_flow/ecc_quadrant_final.def
08086813e94447888d17a5f23f545b4f31db046e5c7f167d7fb4235891cdc891  build/tile_flow/ecc_tile_final.def
590bef1241756287061f2fe025c2e41e3173f79948f167e814197dce83de444b  build/tile_flow/views/ecc_tile.lef
2afe482a53be9ed5ac650a64fd2beabfa0f07ac7d54a39fdee541a5c61dab620  build/tile_flow/views/ecc_tile_slow.lib
44452869b746c1ab2b0458d72526c326e93b4c825d97c4d80f9d115364202b92  build/tile_flow/views/ecc_tile_typical.lib
8edd35a5f95275fa47b0c19daf53e1693433246dbd6a110373184b9ae430c667  build/tile_flow/views/ecc_tile_fast.lib
dda95daafc3b8ad3dab919e248c1bad2790d9f5f54cf81a9e155ade098a9339a  build/quad_flow/synth/ecc_quadrant.v
2009e68c3034e2cbe1b83852aca1e0ed85cffb62e2cadc91a8cc52274e224851  build/quad_flow/results/asap7/ecc_quadrant/base/scan_chains.tsv
