`define SHALE_TAPS_X 4
`define SHALE_TAPS_Y 4
