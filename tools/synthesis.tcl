# Flat synthesis of ijroc at the slow corner

set output_netlist [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM_CORES)

# Libraries
# Standard cells first, since the first file sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Cells left to the layout
# Pads would otherwise serve as buffers. The rest is the platform's own list, and the clock
# gates that the RTL instantiates stay in spite of it.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Register rules
# The configuration registers and control state machines are held in three equal copies.
# Registers are kept by name, equal ones too, so that the copies stay apart and each
# register of the RTL is found in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every cell is named after the module that it serves, which the placement regions go by,
# while logic is still optimised across module borders.
set_keep_hierarchy -all -across

# Each copy of the triplicated state is kept with the ports of its text, so no logic passes
# its border and the three copies share no cell. Kept modules are built once, apart from
# the rest (the tool's notes on copies under dont_touch: FLOW-082).
set_keep_hierarchy -ports {config_copy bist_state_copy framer_sequence_copy}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Design
read_rtl -top ijroc {*}$rtl_files
link_design ijroc
read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# Pads stay, also those whose input nothing reads yet, as scan_en before the chains are
# stitched.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

synthesize -effort medium
report_results
report_cell_usage
write_netlist -flat -paths $output_netlist
