// Base revision, which leaves PALISADE_DEPTH_SPLIT undefined.
