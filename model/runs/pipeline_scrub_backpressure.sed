# Three flows in two ways with the scrub step, writes of other sets and an export stream that holds evictions for any time: steps that wait to be ready, and every owed step ends
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 3;/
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
s/^  WITH_CNP: .*/  WITH_CNP: false;/
s/^  WITH_FOREIGN: .*/  WITH_FOREIGN: true;/
s/^  WITH_BACKPRESSURE: .*/  WITH_BACKPRESSURE: true;/
s/^  WAIT_LIMIT: .*/  WAIT_LIMIT: 1;/
