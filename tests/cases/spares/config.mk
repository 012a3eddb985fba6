# A deliberately wrong spare layout: two tiles of 20 x 20 um, groups of one NAND2, one TIEHI, the tie and one flop.
SPARE_TILE = 20 20
SPARE_GROUP = NAND2x1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_FLOP = SDFHx1_ASAP7_75t_R
SPARE_FLOPS = 1
SPARE_MAX_DISTANCE = 10
SPARE_FLOP_MAX_DISTANCE = 10
