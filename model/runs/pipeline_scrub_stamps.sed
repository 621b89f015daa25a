# Three flows in two ways with the scrub step and stamps one step late: idle tests against late stamps and new flows in an invalidated way beside a held one
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 3;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 2;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 0;/
s/^  SAMPLE_LIMIT: .*/  SAMPLE_LIMIT: 0;/
s/^  WITH_CE: .*/  WITH_CE: false;/
s/^  WITH_TRACKED: .*/  WITH_TRACKED: true;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: false;/
s/^  WITH_STEP: .*/  WITH_STEP: true;/
s/^  TIME_COUNT: .*/  TIME_COUNT: 4;/
s/^  AGE_LIMIT: .*/  AGE_LIMIT: 1;/
s/^  NEGATIVE_LIMIT: .*/  NEGATIVE_LIMIT: 2;/
s/^  LAG_LIMIT: .*/  LAG_LIMIT: 1;/
s/^  IDLE_LIMIT: .*/  IDLE_LIMIT: 1;/
s/^  WITH_CNP: .*/  WITH_CNP: false;/
s/^  WITH_FOREIGN: .*/  WITH_FOREIGN: false;/
s/^  WITH_BACKPRESSURE: .*/  WITH_BACKPRESSURE: false;/
s/^  WAIT_LIMIT: .*/  WAIT_LIMIT: 1;/
