# ============================================================================
# synth.tcl
# Synthesis of the whole design
# ============================================================================

set files {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} { lappend files $line }
}
close $list

# Primitives missing from the Yosys blackbox library come from the project's
# simulation models, which carry the blackbox attribute.
set primitives {sim/ecp5/DP16KD.sv sim/ecp5/BB.sv sim/ecp5/OFS1P3DX.sv sim/ecp5/IFS1P3DX.sv}

# elaboration
yosys read_slang -v $::env(CELLS) {*}$primitives {*}$files --top dedop_top \
  -G CHANNELS=$::env(CHANNELS) -G FIELD_UPGRADE=$::env(FIELD_UPGRADE)
yosys hierarchy -check -top dedop_top

# mapping
yosys synth_ecp5 -nowidelut -top dedop_top -json $::env(OUT)/dedop_top.json
yosys tee -o $::env(OUT)/stat.txt stat
