# Synthesis at the slow corner
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Kit cells and the SRAM as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIB)] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL. The detector array unrolls W x 16 x 9 loop bodies, past the frontend's
# default limit of 4000.
set frontend [list --top $top --keep-hierarchy --ignore-assertions --unroll-limit 100000]
foreach module $::env(BLACK_BOXES) {
  lappend frontend --blackboxed-module $module
}
read_slang {*}$frontend {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Black-box instances keep no parameters, because the placer's netlist
# reader takes none on a cell
foreach module $::env(BLACK_BOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Memories become word-wide registers before generic synthesis, with no
# widening of their ports, so that a register of a two-dimensional array
# keeps the RTL's word and bit in its name (slot_count[9][3]) rather than a
# row of merged words. A level may add arguments: the top keeps its read
# registers out of the memories (-nordff), since merged into a read port the
# interleaver's token and skid words lost their names and the rtl check could
# not match 17 of its registers.
yosys proc
opt_clean
memory -nowiden {*}$::env(SYNTH_MEMORY_ARGS)

# Generic synthesis, hierarchy kept
synth -top $top -noabc -extra-map +/choices/kogge-stone.v

# Registers keep the RTL's names, which shortens equivalence and path reading
splitnets
renames -wire {t:$_*DFF*}

# Flops, then cells for delay
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# ABC sees a BUFx2 driving every input and four BUFx2 inputs on every output
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load 3.9"
close $file

set liberty {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(ABC_PERIOD) -constr $constraints {*}$liberty {*}$dont_use
opt_clean -purge
setundef -zero
splitnets
hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
opt_clean -purge

# Cells by unit
set area [list -liberty $::env(SRAM_LIB)]
foreach lib $::env(SLOW_LIBS) {
  lappend area -liberty $lib
}
tee -q -o $reports/synth_cells_by_unit.txt stat -hierarchy -top $top {*}$area

# Flat netlist
flatten
opt_clean -purge
insbuf -buf {*}[split $::env(ABC_DRIVER)] A Y
tee -q -o $reports/synth_stat.txt stat {*}$area
tee -q -o $reports/synth_check.txt check -mapped
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
