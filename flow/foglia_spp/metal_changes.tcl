# Release 1.4 on Release 1.3's routed top: instance, pin and the net that
# the pin joins. Nets named eco_* are new. The other names are those of
# Release 1.3's final netlist; doc/eco.rst gives the function of each.

# First key half over a valid staging register (c25): the key-write term
# of the record-valid gate also needs !(stage_valid & first half)
set metal_changes {
  {spare_c25_NAND2x1_0 A _09301_}
  {spare_c25_NAND2x1_0 B net1235}
  {spare_c25_NAND2x1_0 Y eco_first_half_free}
  {spare_c25_AND2x2_0 A _09300_}
  {spare_c25_AND2x2_0 B eco_first_half_free}
  {spare_c25_AND2x2_0 Y eco_key_write_term}
  {_18223_ A1 eco_key_write_term}
}

# ID revision byte (c26): bit 0 of a register read at address 0 is set
lappend metal_changes \
  {spare_c26_OR2x2_0 A _16511_} \
  {spare_c26_OR2x2_0 B _16561_} \
  {spare_c26_OR2x2_0 Y eco_read_bit0} \
  {_25403_ A1 eco_read_bit0}
