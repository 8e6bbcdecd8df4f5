// Shared sizes of Palisade-SVM.

// GROUPER
`define PALISADE_OPEN_GROUPS 12
`define PALISADE_RAY_CREDITS 32
