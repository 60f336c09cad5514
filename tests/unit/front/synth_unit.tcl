# ============================================================
# synth_unit.tcl  Stand-alone Yosys synthesis of one front-end unit
# ============================================================

# Environment: UNIT, FORMAT, SOURCES, PLATFORM_DIR, LIB_DIR, OUT_DIR
set unit      $::env(UNIT)
set format    $::env(FORMAT)
set sources   $::env(SOURCES)
set lib_dir   $::env(LIB_DIR)
set macro_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
set out_dir   $::env(OUT_DIR)

set liberty_files [lsort [glob $lib_dir/*.lib]]
set seq_lib       [lindex [glob $lib_dir/*SEQ*.lib] 0]

# ------------------------------------------------------------
# Read
# ------------------------------------------------------------

yosys read_liberty -lib $macro_lib
yosys read_slang -G FORMAT=$format --top $unit {*}$sources
yosys hierarchy -check -top $unit

# Assertions are simulation checks only
yosys chformal -remove

# ------------------------------------------------------------
# Synthesis and mapping
# ------------------------------------------------------------

# Booth multipliers and Han-Carlson adders, as in the block flow
yosys synth -top $unit -flatten -booth -run :fine
yosys techmap -map +/techmap.v -map +/choices/han-carlson.v
yosys synth -top $unit -run fine:
yosys opt_clean -purge

set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt

set abc_liberty {}
foreach lib $liberty_files {
  lappend abc_liberty -liberty $lib
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 941 {*}$abc_liberty {*}$dont_use
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys opt_clean -purge

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

set stat_liberty {}
foreach lib $liberty_files {
  lappend stat_liberty -liberty $lib
}
yosys tee -o $out_dir/${unit}_f${format}_stat.txt stat {*}$stat_liberty
yosys write_verilog -noattr $out_dir/${unit}_f${format}.v
