# Two flows in one way: samples, notifications, configuration and the A8 fix-up
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 2;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 1;/
s/^  TIME_COUNT: .*/  TIME_COUNT: 2;/
s/^  AGE_LIMIT: .*/  AGE_LIMIT: 1;/
s/^  NEGATIVE_LIMIT: .*/  NEGATIVE_LIMIT: 1;/
s/^  LAG_LIMIT: .*/  LAG_LIMIT: 0;/
s/^  IDLE_LIMIT: .*/  IDLE_LIMIT: 0;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 1;/
s/^  SAMPLE_LIMIT: .*/  SAMPLE_LIMIT: 2;/
s/^  WITH_CE: .*/  WITH_CE: true;/
s/^  WITH_TRACKED: .*/  WITH_TRACKED: true;/
s/^  WITH_CNP: .*/  WITH_CNP: true;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: true;/
