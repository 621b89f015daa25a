# Two flows in one way: every message, read-out packets, FIFO admission and scrub steps that wait for drop totals, exact ages against the modular count
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 2;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 1;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 1;/
s/^  RECORD_DEPTH: .*/  RECORD_DEPTH: 2;/
s/^  DROP_COUNT: .*/  DROP_COUNT: 1;/
s/^  WITH_CE: .*/  WITH_CE: true;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: true;/
s/^  WITH_READOUT: .*/  WITH_READOUT: true;/
