// Final drop, with the depth split.
`define PALISADE_DEPTH_SPLIT
