# The engine's functional constraints as release 1.0 handed them off, which still source
# the sign-off command's SDC procedures to find their reference register. The hand-off SDC check
# must refuse them.
source sdc/engine_func.sdc
