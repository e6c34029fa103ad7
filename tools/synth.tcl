lassign $argv out_dir sdc threads top
set sources [lrange $argv 4 end]

# LIBRARIES
# The slow corner in three flavours, then the macros. The first file sets the units (ps, fF).
foreach library [concat $::env(LIB_SS) $::env(LIB_MACROS)] {
  read_liberty $library
}
set_thread_count $threads

# CELL CHOICE
# DFFHQx4 has no scan twin, and flip-flops, latches and clock gates stay out of SLVT.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# DESIGN
read_rtl -top $top $sources
set_reset_inputs rst_n

# REGISTERS AND GATES
# Registers keep their names and polarity, and constant or equal ones stay, so that sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# Without -provable the proof against the RTL did not end within 25 minutes; with it, 40 s.
synthesize -provable -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/synth.v

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/synth_registers.tsv
