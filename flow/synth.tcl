yosys -import
source flow/setup.tcl

# abc reads no compressed liberty
file mkdir $build_dir/lib
set libs {}
foreach file [cell_libraries SS $synth_vts] {
  set plain $build_dir/lib/[file rootname [file tail $file]]
  if {[file extension $file] eq ".gz"} {
    exec gzip -dc $file > $plain
  } else {
    file copy -force $file $plain
  }
  lappend libs $plain
}
set seq_lib [lsearch -inline $libs *SEQ*]
set lib_args {}
foreach file $libs {
  lappend lib_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach file [concat $libs [macro_libraries]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

read_slang --top $design -G LANES=$::env(LANES) --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# the flow connects the scan enable register
setattr -set keep 1 $design/w:scan_enable_q

synth -top $design -run :fine
foreach module [tee -q -s result.string select -list-mod =*] {
  regsub {\$.*} $module {} base
  if {$base in $synth_keep_modules} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $design -flatten -run coarse:fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# registers keep their names
splitnets
yosys rename -wire t:*DFF*
opt -purge

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $build_dir/abc.constr -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
set stat_args $lib_args
foreach file [macro_libraries] {
  lappend stat_args -liberty $file
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
