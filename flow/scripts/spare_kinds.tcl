# Spare cluster contents

# Master and count in every cluster. The flops are scan flops of the
# functional registers' kind, and the gates cover the functions that a small
# control patch maps to. The tie-high cell gives a patch a constant 1, since
# the ties of the cluster hold the spares' inputs low.
set ::spare_kinds {
  INVx2_ASAP7_75t_L 3
  BUFx2_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  NAND3x1_ASAP7_75t_L 1
  AND3x1_ASAP7_75t_L 1
  OR3x1_ASAP7_75t_L 1
  AND4x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L
set ::spare_tie_loads 12
