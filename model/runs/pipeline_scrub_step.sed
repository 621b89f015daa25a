# Two flows in two ways with the scrub step: writes in flight on the checked way, CNPs that keep an idle time, hits on a way being invalidated, new flows in it and scrub slots
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 2;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 2;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 0;/
s/^  SAMPLE_LIMIT: .*/  SAMPLE_LIMIT: 0;/
s/^  WITH_CE: .*/  WITH_CE: false;/
s/^  WITH_TRACKED: .*/  WITH_TRACKED: true;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: false;/
s/^  WITH_STEP: .*/  WITH_STEP: true;/
s/^  TIME_COUNT: .*/  TIME_COUNT: 2;/
s/^  AGE_LIMIT: .*/  AGE_LIMIT: 1;/
s/^  NEGATIVE_LIMIT: .*/  NEGATIVE_LIMIT: 1;/
s/^  LAG_LIMIT: .*/  LAG_LIMIT: 0;/
s/^  IDLE_LIMIT: .*/  IDLE_LIMIT: 0;/
s/^  WITH_CNP: .*/  WITH_CNP: true;/
s/^  WITH_FOREIGN: .*/  WITH_FOREIGN: false;/
s/^  WITH_BACKPRESSURE: .*/  WITH_BACKPRESSURE: false;/
s/^  WAIT_LIMIT: .*/  WAIT_LIMIT: 1;/
