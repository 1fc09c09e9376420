yosys -import

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set out $::env(BLOCK_BUILD)

# LIBRARIES
# ABC wants plain Liberty, so the zipped views are expanded into the build folder.
file mkdir $out/lib $out/reports
set cell_libs {}
foreach lib [cell_libs $synth_vts $synth_corner] {
  set plain $out/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} { set plain $out/lib/[file tail $lib] }
  exec gzip -dcf $lib > $plain
  lappend cell_libs $plain
}
set flop_lib [lsearch -inline $cell_libs *SEQ_[lindex $synth_vts 0]_*]

foreach lib [concat $cell_libs [macro_libs $partition_macros]] {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# ELABORATION
set rtl_files $::env(BLOCK_RTL)
# The banks are hardened partitions: only their ports are read here.
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions \
  --blackboxed-module $partition {*}$rtl_files
hierarchy -check -top $design

# The units that the floorplan places by region, and the reset pipes, keep
# their own modules.
# Elaboration gives each instance a module of its own, named after its path.
foreach module $keep_modules {
  if {[tee -q -s result.string select -count $module*] == 0} {
    error "no module $module to keep"
  }
  setattr -mod -set keep_hierarchy 1 $module*
}

select -assert-count $partition_count t:$partition

# The black boxes come with parameters of the partition's own, which a
# netlist reader takes for overrides, so they are dropped.
set bank_dump [tee -q -s result.string dump t:$partition]
set parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $bank_dump] {
  lappend parameters $name
}
foreach parameter [lsort -unique $parameters] {
  setparam -unset $parameter t:$partition
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
chformal -remove
opt -purge

# Registers are named after the nets they drive, so that the constraints and
# the equivalence checker find the RTL's register names.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load"
close $constr

set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $out/abc.constr -D $::env(PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -top $design {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
