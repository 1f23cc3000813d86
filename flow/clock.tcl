# Clock tree (ORFS PRE_CTS_TCL and POST_CTS_TCL), not yet part of the flow
