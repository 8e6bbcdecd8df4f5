// Shared sizes of Palisade-SVM.

// GROUPER
`define PALISADE_OPEN_GROUPS 8
`define PALISADE_RAY_CREDITS 32
