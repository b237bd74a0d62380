# Settings of the release 1.1 ECO

# Registers whose next state the change alters: the new count, its status and APB registers,
# and the APB read data and error, which decode the new address
export ECO_REGISTERS = u_ctrl.cycle_* u_ctrl.status_cycles* u_apb.cycles* u_apb.prdata* u_apb.pslverr*

# Clock leaves: at most this many new registers on a leaf, each of which delays the leaf by
# about this much at SS, and a margin under the insertion limit and over the skew limit's floor
export ECO_LEAF_SINKS = 4
# Largest distance in um from a leaf's driver to a new register on it, as the x and y distances
export ECO_LEAF_DISTANCE = 60
export ECO_SINK_DELAY = 2.5
export ECO_CLOCK_MARGIN = 10

# Placement: passes that pull each new cell to the mean of its neighbours before legalization
export ECO_PLACE_PASSES = 6

# Scan: a buffer every this many um on a link that joins a chain to new flops far from it
export ECO_SCAN_HOP = 60

# Repair: the setup margin that the new cells are sized and buffered for, which release 1.0's
# cells, kept as they are, need not reach, and the hold margin of sign-off
export ECO1_SETUP_MARGIN = 20
export ECO1_HOLD_MARGIN = 0
