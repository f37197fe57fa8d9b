# ============================================================================
# synth.tcl  --  synthesis onto the ASAP7 SS cells
# ============================================================================

yosys -import

set top          $::env(TOP)
set level_dir    $::env(LEVEL_DIR)
set lib_dir      $::env(LIB_DIR)
set platform_dir $::env(PLATFORM_DIR)
set primary_vt   [lindex $::env(VT) 0]
set vt_tag       [string map {VT ""} $primary_vt]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cell_libs {}
foreach vt $::env(VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_${primary_vt}_SS_nldm_*.lib]

foreach lib [concat $cell_libs $flop_lib] {
  read_liberty -lib $lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Partitions stand as black boxes at the top. Each is elaborated alone from
# its own file list for its ports and then emptied, and its files (named
# after it) are left out of the top's list.
set rtl_files $::env(RTL_FILES)
foreach module $::env(SYNTH_BLACKBOX) {
  set module_files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} \
                      designs/$module.json]
  read_slang --top $module {*}$module_files
  blackbox $module
  set rtl_files [lsearch -all -inline -not -glob $rtl_files "*/${module}*.sv"]
}

read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -flatten -noabc
opt -purge

# Registers take the names of their outputs. Tcl's own rename hides the
# Yosys command of that name.
yosys rename -wire

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Only DFFHQNx1 to x3 are allowed, because each has a scan twin (SDFHx1 to
# x3) that the scan stage swaps in. DFFHQx4 has none.
set flop_dont_use {}
foreach pattern {DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

# Synchronizer flops stay off the scan chains.
tee -q -o $level_dir/1_sync_flops.txt \
  select -list a:src=*wgr_sync.sv:* a:src=*wgr_reset_sync.sv:* %u t:DFF* %i

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
set abc_args {}
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL* TAPCELL* FILLER* DECAP*} {
  lappend abc_args -dont_use $pattern
}
setundef -zero
abc -D $::env(SYNTH_CLOCK_PS) {*}$abc_args
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
opt_clean -purge
check -assert

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set stat_args {}
foreach lib [concat $cell_libs $flop_lib] {
  lappend stat_args -liberty $lib
}
tee -q -o $level_dir/1_synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $level_dir/1_synth.v
