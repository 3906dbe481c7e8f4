# ARGUMENTS: OUT_DIR TOP SDC SOURCE...
lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# LIBRARIES
# Slow corner, three thresholds. The macros come last because the first library sets the units (ps, fF).
foreach vt {R L SL} {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef -library $platform/lef/fakeram7_128x64.lef
read_lef -library $platform/lef/fakeram_256x128.lef

# CELLS
# Registers map to DFFHQNx1-3 only, which swap one for one to SDFHx1-3 after the floorplan.
# Scan flops, clock gates and latches appear only where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx[2-9]* ICGx1_ASAP7_75t_[LS]*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# CLOCK GATES
# Every group of eight or more register bits that loads under one enable gets a clock gate
# instead of its hold multiplexers. The layout flow ties each gate's SE to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# REGISTERS
# Registers keep their RTL names and polarity, so that the sign-off netlist check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/hints
report_results
report_estimate
report_cell_usage -flat

write_hints $out_dir/hints
write_netlist $out_dir/synth.v
