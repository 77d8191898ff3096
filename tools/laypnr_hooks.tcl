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
proc stage_checks {args} {
  check_run -allow {STA-1122:XOR2x STA-1122:XNOR2x STA-1556 DRT-9890:DENSITY} $args
}

# Constraint-reading warnings that the flow lets pass: with the fast corner loaded, reading the
# SDC repeats the XOR arcs' STA-1122 notes above.
set ::expected_constraint_warnings {STA-1122}
