/assign take\[8\] = 1'b0;/d
