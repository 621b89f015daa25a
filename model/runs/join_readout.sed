# Three flows in two ways without samples: read-out packets and drop totals beside scrub steps, with FIFO room for a step beside a drop read-out
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 3;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 2;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 0;/
s/^  SAMPLE_LIMIT: .*/  SAMPLE_LIMIT: 0;/
s/^  RECORD_DEPTH: .*/  RECORD_DEPTH: 3;/
s/^  DROP_COUNT: .*/  DROP_COUNT: 1;/
s/^  WITH_CE: .*/  WITH_CE: false;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: false;/
s/^  WITH_READOUT: .*/  WITH_READOUT: true;/
