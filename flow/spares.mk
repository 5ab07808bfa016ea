# SPARE CELLS
# About 26 RVT cells a cluster at the smallest useful drive. The kit has no
# multiplexer, so AOI22 with an inverter stands in for one. The tie-low cell
# holds every spare input, the tie-high cell is left for a fix.
export LMF_SPARE_PREFIX = spare_
export LMF_SPARE_CELLS = SDFHx1_ASAP7_75t_R:4 NAND2xp5_ASAP7_75t_R:3 NOR2xp33_ASAP7_75t_R:3 \
  AOI22xp5_ASAP7_75t_R:3 OAI22xp5_ASAP7_75t_R:2 XOR2xp5_ASAP7_75t_R:2 INVx1_ASAP7_75t_R:4 \
  BUFx2_ASAP7_75t_R:3 TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1

# Cluster targets on a 7 x 4 grid over the 306 x 153 um core lie 43.7 x 38.3
# um apart, so a core point is at most 29 um from the nearest target and
# leaves 11 um for the cluster's own spread within the 40 um reach.
export LMF_SPARE_GRID = 7 4
export LMF_SPARE_REACH = 40
