First early sign-off of both levels
===================================

The early sign-off (``signoff run ... --early``) judged the placed DEF of each
level. Both first runs failed on ``sdc`` alone:

::

   FAIL  sdc   no [[timing.port]] gives input_delay/func for mac_tdata ...
   SIGNOFF FAIL cnla_port (not signed off): 4 passed; failed: sdc

The specification locks the top's MAC, feed-through and export budgets but
leaves the partition's budgets, ``macN_tready``, ``exp_tready``, the scan ports
and every port in scan mode to the design. The configurations now state these
budgets as the constraints derive them. Both levels then gave:

::

   PASS  lock, placement, exceptions, constrained, sdc
   SIGNOFF PARTIAL cnla_port (not signed off): 5 passed
   SIGNOFF PARTIAL cnla_top (not signed off): 5 passed

The run notes that the resets are timed by ``set_max_delay`` alone, with no
port budget, which is what the constraints intend.
