# Three flows in two ways: overlay, victim and eviction with stamps out of order, the sample count as a version
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 3;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 2;/
s/^  TIME_COUNT: .*/  TIME_COUNT: 4;/
s/^  AGE_LIMIT: .*/  AGE_LIMIT: 1;/
s/^  NEGATIVE_LIMIT: .*/  NEGATIVE_LIMIT: 2;/
s/^  LAG_LIMIT: .*/  LAG_LIMIT: 1;/
s/^  IDLE_LIMIT: .*/  IDLE_LIMIT: 1;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 0;/
s/^  SAMPLE_LIMIT: .*/  SAMPLE_LIMIT: 4;/
s/^  WITH_CE: .*/  WITH_CE: false;/
s/^  WITH_TRACKED: .*/  WITH_TRACKED: true;/
s/^  WITH_CNP: .*/  WITH_CNP: false;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: false;/
