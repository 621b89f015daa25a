# Two flows in one way: every message, exact ages against the modular count
s/^  FLOW_COUNT: .*/  FLOW_COUNT: 2;/
s/^  WAY_COUNT: .*/  WAY_COUNT: 1;/
s/^  GAP_LIMIT: .*/  GAP_LIMIT: 1;/
s/^  WITH_CE: .*/  WITH_CE: true;/
s/^  WITH_CONFIG: .*/  WITH_CONFIG: true;/
