# Three flows in two ways: CE marks, joins and notifications beside evictions
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 3;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 2;/
s/^  TIME_COUNT: .*/  TIME_COUNT: 2;/
s/^  AGE_LIMIT: .*/  AGE_LIMIT: 1;/
s/^  NEGATIVE_LIMIT: .*/  NEGATIVE_LIMIT: 1;/
s/^  LAG_LIMIT: .*/  LAG_LIMIT: 0;/
s/^  IDLE_LIMIT: .*/  IDLE_LIMIT: 0;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 1;/
s/^  SAMPLE_LIMIT: .*/  SAMPLE_LIMIT: 2;/
s/^  WITH_CE: .*/  WITH_CE: true;/
s/^  WITH_TRACKED: .*/  WITH_TRACKED: false;/
s/^  WITH_CNP: .*/  WITH_CNP: true;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: false;/
