# Three flows in two ways: victim, eviction and scrub steps beside notifications and samples
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 3;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 2;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 0;/
s/^  RECORD_DEPTH: .*/  RECORD_DEPTH: 2;/
s/^  DROP_COUNT: .*/  DROP_COUNT: 0;/
s/^  WITH_CE: .*/  WITH_CE: false;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: false;/
s/^  WITH_READOUT: .*/  WITH_READOUT: false;/
