# Hierarchical synthesis of one level for the slow corner
yosys -import

set top $::env(DESIGN)
set result $::env(RESULT)
set period $::env(CLOCK_PERIOD_PS)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Cell libraries
foreach lib $::env(LIB_FILES) {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -lib -overwrite $lib
}

# Read RTL
# A hardened block is left as a bare instance: its files are parsed for the
# ports, and the netlist names it without a body.
set slang_args [list --top $top --keep-hierarchy --ignore-initial]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES) {*}$::env(BLACKBOX_FILES)
hierarchy -check -top $top

# The front end records every parameter of a bare instance, defaults too.
# The block's views have none, so they are removed.
foreach module $::env(BLACKBOX_MODULES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
    if {[string match "parameter*" $parameter]} continue
    setparam -unset $parameter t:$module
  }
}

# Coarse synthesis, hierarchy kept
# With KEEP_EQUAL_FLOPS, registers that compute the same value (copies made
# on purpose, such as the per-partition reset pipes, or equal bits) are not
# merged: each keeps its place in the floorplan and its partner in the RTL
# for the register-correspondence check. The keep attribute, which stops
# opt_merge, is set right after proc and taken off after mapping, where a
# last opt_clean removes the registers that drive nothing.
if {$::env(KEEP_EQUAL_FLOPS)} {
  synth -top $top -run :coarse
  yosys proc
  # Register arrays become flops here, one per RTL element and named by its
  # index: left to the coarse step, words were merged into wide ones (the
  # 64 ring delay bytes into two words of 256 bits), and the flops' names no
  # longer matched the RTL's.
  memory_collect
  memory_map
  setattr -set keep 1 t:\$*dff* t:\$*dlatch*
  synth -top $top -run coarse:fine -booth
} else {
  synth -top $top -run :fine -booth
}
# Units
# The units keep their own modules. Helpers below them (synchronizers,
# memory wrappers, compressor trees) are flattened into their unit, which
# lets ABC absorb the inverters that the QN-only flops leave at every port.
foreach module $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
flatten
opt_clean

# Fine synthesis
# The generic ABC pass is skipped so that the Liberty mapping below sees the
# whole adder and multiplier structure, and adders get a Kogge-Stone carry
# instead of the ripple default.
set extra_map {}
if {$::env(ADDER_MAP) ne ""} {
  set extra_map [list -extra-map $::env(ADDER_MAP)]
}
if {$::env(KEEP_EQUAL_FLOPS)} {
  # synth's fine step, written out so that the flops that memory_map and
  # techmap create get the attribute too
  opt -fast -full
  memory_map
  setattr -set keep 1 t:\$*dff* t:\$*dlatch*
  opt -full
  if {$::env(ADDER_MAP) ne ""} {
    techmap -map +/techmap.v -map $::env(ADDER_MAP)
  } else {
    techmap
  }
  setattr -set keep 1 t:\$_*DFF* t:\$_*DLATCH* t:\$_*SR*
  opt -fast
  hierarchy -check
  check
} else {
  synth -top $top -run fine:check -noabc {*}$extra_map
}
chformal -remove
delete t:\$print

# Flop names
# Each flop takes the name of the register bit it drives, before mapping, so
# that equivalence checking can pair registers by name.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Clock gates
# Every set of at least CLOCK_GATE_MIN_FLOPS flops that share a clock and a
# load enable gets one ICG in place of its hold muxes, so that the flops of
# registers that load seldom see no clock edge in between. The gate's test
# enable is tied low here and moved to scan_en by the scan swap, which keeps
# every gate open during shift.
if {$::env(CLOCK_GATE_MIN_FLOPS) > 0} {
  clockgate -pos {*}$::env(CLOCK_GATE_CELL_AND_PORTS) -tie_lo $::env(CLOCK_GATE_TEST_PORT) \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
}

# Flops
# Only flops with a scan twin are allowed: the x4 part has none. The reset
# synchronizers' asynchronous flops land on DFFASRHQNx1 with SETN tied high.
dfflibmap -liberty $::env(DFF_LIB_FILE) -dont_use DFFHQx4* -dont_use DFFHQNx3* -dont_use DFFL* {*}$dont_use
# The mapped flops are new cells, without the attribute.
if {$::env(KEEP_EQUAL_FLOPS)} {
  setattr -set keep 1 t:DFF*
}
opt
setundef -zero

# Logic
set constraints [file rootname $result].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load 3.9"
close $handle
abc -D $period -constr $constraints -script $::env(ABC_SCRIPT) {*}[concat {*}[lmap lib $::env(LIB_FILES) {list -liberty $lib}]] {*}$dont_use
if {$::env(KEEP_EQUAL_FLOPS)} {
  setattr -unset keep
}
opt_clean -purge

# Netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(CHECK_REPORT) check -mapped
tee -o $::env(STAT_REPORT) stat {*}[concat {*}[lmap lib $::env(LIB_FILES) {list -liberty $lib}]] {*}[concat {*}[lmap lib $::env(MACRO_LIB_FILES) {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $result
