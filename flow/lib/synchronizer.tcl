# The first flop of a two-flop synchronizer (shg_sync) is its register named stage.
# Synthesis names the flop after the register, with a suffix for the flop's kind
# ("u_sync.stage$_DFF_PP0_"), and the rule takes the name with or without it. The
# layout flow keeps such a flop off the end of a scan chain, and the floorplan check
# fails a chain that ends on one, both by this rule.
proc is_synchronizer_first_stage {name} {
  return [regexp {(^|\.)stage(\$[^.]*)?$} $name]
}
