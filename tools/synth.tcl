# usage: gatesyn tools/synth.tcl OUT_DIR [SOURCES..], from the project root
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
if {![llength $sources]} {
  set sources [lsort [glob rtl/*.sv]]
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7

# libraries at SS
# the first threshold gives the flops and the clock buffers
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# cells
# every flop must have a scan twin (DFFHQN to SDFH) in the first threshold
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQN*_75t_R DFFHQN*_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their source names for the constraints and the proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each bank stays a module of its own, so that the layout can keep its logic
# beside its macros
set_keep_hierarchy vertex_bank

read_rtl -top spray_pa {*}$sources
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# the kit's clock gates in the clock_gate wrapper stay, also always-enabled ones
set_dont_touch [get_cells {*u_icg}]

set_thread_count 8
synthesize -stages $out_dir/stages
report_results

write_netlist $out_dir/spray_pa.v
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
