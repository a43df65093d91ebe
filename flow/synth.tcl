yosys -import

set build $::env(BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set period $::env(CLOCK_PERIOD_PS)

# slow corner libraries
proc slow_libs {vt} {
  global lib_dir
  set libs {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  return $libs
}
set lvt_libs [slow_libs LVT]
set slvt_libs [slow_libs SLVT]
set rvt_libs [slow_libs RVT]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set ram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

# cells as black boxes; the clock gate wrapper instantiates an RVT cell
foreach lib [concat $lvt_libs $slvt_libs $rvt_libs $ram_libs] {
  read_liberty -lib $lib
}

# rtl in design order
set rtl_files {}
set file_list [open $::env(RTL_LIST)]
foreach line [split [read $file_list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $file_list
read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) -G LANES=$::env(LANES) {*}$rtl_files
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# generic synthesis, flat
synth -flatten -top $::env(DESIGN) -run :fine
if {$::env(CARRY_MAP) ne ""} {
  synth -top $::env(DESIGN) -run fine:check -noabc -extra-map +/choices/$::env(CARRY_MAP).v
} else {
  synth -top $::env(DESIGN) -run fine:check -noabc
}
opt -purge

if {$::env(ADDER_MAP)} {
  extract_fa
  techmap -map $::env(PLATFORM_DIR)/yoSys/cells_adders_L.v
  techmap
  opt -fast -purge
}

# flops to DFFHQNx1 only, named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFLQN* SDF* ICG* ASYNC* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# map for delay, LVT first, SLVT allowed
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL* TIE* *_R} {
  lappend dont_use -dont_use $cell
}
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set abc_libs {}
foreach lib $lvt_libs {
  lappend abc_libs -liberty $lib
}
if {$::env(ABC_SLVT)} {
  foreach lib $slvt_libs {
    lappend abc_libs -liberty $lib
  }
}
abc -D $period {*}$abc_libs {*}$dont_use -constr $build/abc.constr
setundef -zero
splitnets
opt_clean -purge

# ties and port feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped
set stat_libs {}
foreach lib [concat $lvt_libs $slvt_libs $rvt_libs $ram_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
