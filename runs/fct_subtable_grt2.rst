.. ============================================================================
.. fct_subtable_grt2.rst
.. Partition on the frozen RTL through global route
.. ============================================================================

==============================================
fct_subtable on the frozen RTL, global route
==============================================

The partition was taken from synthesis to global route on the RTL in which
the pin registers' clock gates open on registered signals (lookup and
configuration copies on the wake register, command pins on the CHOOSE-stage
valid, the young entry from the registered insert command). The run used
``make part-grt PART_BUILD=build/fct_subtable_p2 NUM_CORES=3`` with its own
stamp folder, so that the routed first pass stayed in place. Every setting
is the first pass's. The figures are the functional mode at global route,
one corner a session (``make part-slack PART_STAGE=5_1_grt``), with the
bank's typical-only view, so paths through the banks are estimates.

1 Cause and fix
===============

The first try stopped in the hook after the tree (``invalid command name
"NULL"``). With the new enables two bank gates hung on leaves that shared a
delay buffer, and taking out the whole chain ahead of the first gate deleted
the net that fed the second branch. The hook now stops a chain at a delay
buffer whose output drives more than one sink. The second try removed 41
delay buffers ahead of the bank gates and 2 ahead of the wake and reset
registers.

2 Results
=========

The two passes at global route are compared in the following table.

=========================================  ===========  ===========
Figure at global route, SS unless noted    First pass   Frozen RTL
=========================================  ===========  ===========
setup WNS                                  -133.8 ps    -70.9 ps
setup failing endpoints                    304          438
``cmd_`` inputs, worst setup               -133.8 ps    -40.9 ps
``cfg_`` inputs, worst setup               -102.9 ps    -66.1 ps
``lk_`` inputs, worst setup                -56.7 ps     -6.2 ps
``st_`` outputs, worst setup               -11.3 ps     -12.3 ps
``rec_`` outputs, worst setup              -19.8 ps     -26.0 ps
bank outputs, worst setup                  -49.8 ps     -68.4 ps
hold WNS at FF                             -23.2 ps     -22.5 ps
register clock arrival, mean               438.3 ps     409.3 ps
standard cells, taps left out              15,837       16,161
utilization                                52.1%        52.1%
global-route overflow                      0            0
=========================================  ===========  ===========

The gate enables no longer lead. The worst paths are now the record stage's
bank reads into ``reccmp_count_data`` and ``reccmp_key_data`` (-70.9 ps from
``recq_select[3]``), which placement had already left at -18.1 ps in the
flow's view against -3.3 ps in the first pass, because FPCMP gained the
young-entry forwarding mux. The ``cfg_`` miss moved from the gate enables to
``cfg_we`` selecting the load of the 84 threshold and inject-bank flops.

3 Open items
============

* The run stops at global route. No repair ran after the tree's, as in the
  first pass, so the bank reads still need the repair at global route or an
  extracted repair.
* ``cfg_we`` fans out to 84 load selects inside the 200 ps input share.
  Interface section 4 applies a new threshold only from five cycles after
  the write, which leaves room to load the copies a cycle later.
* The root gate still takes ``bist_run`` from its pin. The flow's view,
  with ``bist_run`` free, has it at -91.5 ps after the tree, and sign-off's
  modes hold it constant.
