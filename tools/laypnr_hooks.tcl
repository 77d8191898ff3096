# The router's own commands behind the flow's generic steps.

# Names the checks by which a stage ends. Under --no-guess the router exits non-zero
# when one of them fails; the others (setup, hold, limits before the clock tree) are
# reported by the stage and judged at sign-off.
proc stage_checks {args} {
  check_run $args
}
