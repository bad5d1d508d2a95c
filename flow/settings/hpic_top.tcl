# Top settings

# libraries and layers
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set signal_layers {Metal2 TopMetal1}
set clock_layers {Metal2 TopMetal1}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set track_pitches {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.0 4.0
}

# floorplan
set site CoreSite
