# the metal change of release 1.4, one pin a line: instance, pin and the net
# it moves to; scripts/find_nets.py gives the nets of the spare level's
# netlist that carry each function

# ID[0]: revision bit 0 reads its tie-high

# STATUS[2]: the STATUS term of read-data bit 2 (eco_cell_339, S & idle)
# takes the STATUS decode (_030618_) only while BIST's running is low
# (_009599_ is its complement), through the AND-OR cell of spare module 34,
# 20 um away, whose third input stays on the module's tie-low. The decode
# has 131 ps of setup slack on the spare level, where the idle input of the
# same gate has 14 ps and the read-data bit after it 35 ps too few for one
# more gate.
set metal_changes {
  {{u_reg_bridge.g_revision\[0\].u_revision.u_gate} A2 step1_revision_high_0}
  {step1_spare_34_and_or A1 _030618_}
  {step1_spare_34_and_or A2 _009599_}
  {step1_spare_34_and_or Y step2_status_select}
  {eco_cell_339 B1 step2_status_select}
}
