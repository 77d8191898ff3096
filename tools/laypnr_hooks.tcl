# The router's own commands behind the flow's generic steps.

# Names the checks by which a stage ends. Under --no-guess the router exits non-zero
# when one of them fails; the others (setup, hold, limits before the clock tree) are
# reported by the stage and judged at sign-off.
# The kit's fast SIMPLE library gives XOR2 and XNOR2 cells a third, non-unate arc from
# each input that the slow one lacks. With both corners loaded the timer drops that
# arc (STA-1122) and keeps the two unate arcs, which is the slow library's set.
# The end checks name no corner, so with two loaded they note that they take the
# first one (STA-1556); the stages report both corners themselves.
# The technology LEF gives M5 and Pad density limits, which the detailed router
# does not enforce (DRT-9890). Metal density is left to the layout decks.
# The timer names the spare flip-flops' tied clock pins at every report (STA-9762, a
# spare listed first); the flow checks every other register's clock itself.
proc stage_checks {args} {
  set ::stage_check_names $args
  check_run -allow {STA-1122:XOR2x STA-1122:XNOR2x STA-1556 DRT-9890:DENSITY STA-9762:spare_g} $args
}

# A check of the flow's own takes the place of the router's check of the same name.
# The spare flip-flops keep their clock pins tied until an ECO connects them, so the
# router leaves its clocked and timed checks undecided once they are placed; the flow
# then checks every other register's clock and every endpoint itself.
proc stage_note {check state text} {
  check_run -note [list $check $state $text]
}

# Constraint-reading warnings that the flow lets pass: with the fast corner loaded, reading the
# SDC repeats the XOR arcs' STA-1122 notes above.
set ::expected_constraint_warnings {STA-1122}

# ECO ON THE ROUTED DESIGN
# eco_route_begin opens an edit session before the netlist is touched; eco_route_finish
# places what changed, routes the changed nets globally and in detail, and extracts, and
# returns a dict of overflow, violations and the clock's slacks. Each pin that an edit joins
# to an extracted net makes the timer estimate that net again until that extraction
# (STA-3192).
proc eco_route_begin {} {
  check_run -allow {STA-1122:XOR2x STA-1122:XNOR2x STA-1556 DRT-9890:DENSITY STA-9762:spare_g STA-3192}
  follow_edits
}
proc eco_route_finish {drc_report} {
  return [follow_edits -detailed -route_args [list -output_drc $drc_report -verbose 1]]
}
