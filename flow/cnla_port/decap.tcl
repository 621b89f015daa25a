# Partition decoupling

# The kit's decap cells carry the gates of its inverters of the same fins,
# whose input pin is 0.62 fF for 6 fins in the typical view: about 0.1 fF a fin.
set decap_prefix decap_
set decap_cells {
  DECAPx10_ASAP7_75t_R 6.20
  DECAPx6_ASAP7_75t_R 3.72
  DECAPx4_ASAP7_75t_R 2.48
  DECAPx2_ASAP7_75t_R 1.24
  DECAPx1_ASAP7_75t_R 0.62
}
# The rising edge with every gate open needs 94.2 pF beyond the quiet
# capacitance (make decap-budget-port on release 1.4's final partition), far
# more than the rows hold. Half of each free gap takes 9.1 pF, so the flow
# places 9.0 pF, reaching over the whole core.
set decap_budget_ff 9000
set decap_reach 30.0
set decap_gap_share 0.5
set decap_gap_keep 0.54
