# Obstructs a square of M9, where the chip's grid runs
/^  OBS$/a\
    LAYER M9 ;\
     RECT  100.000 100.000 110.000 110.000 ;
