Second slice ECO round and the top to GDS
=========================================

Slice: second ECO round
-----------------------

The first ECO round repaired on the base run's extraction, in which the nets
that it rerouted had no wires, and sign-off then read -0.170 ns at slow func
(runs/05). Sign-off's own extraction differs from the flow's in one more
way: it scales the nominal capacitance by 1.12 at the slow corner and by
0.88 at the fast one (``*C_UNIT 1.12 PF`` in its SPEF), which the flow's
final report does not do, so the flow read +0.06 ns on the same database.

``make slice-eco2`` now runs ``signoff run --only slack`` on the first
round's database and repairs a copy of it on that run's SPEF, one file a
corner (commit a29d5a9). The round that was run read the SPEF of the
subset sign-off run ``signoff-eco3`` of the same database; a ``--only slack``
run of the new target produced the same file, apart from its date line.

The ECO log::

    eco: slack before the round
    worst slack max -0.180
    worst slack min 0.058
    eco: 1 scan ports buffered
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    eco: slack after repair, on the extraction read above
    worst slack max 0.210
    worst slack min 0.060
    eco: 47 nets rerouted

Detailed routing of the 47 nets ended with 0 violations and no antenna net.
The whole round, final report and GDS included, took 17 minutes at 4
threads.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first ECO round (commit 411150e)
     - second ECO round (commit cd421ec)
   * - setup, slow func
     - -0.170 ns, 6 endpoints
     - +0.290 ns
   * - ``scan_out[0]`` output budget
     - -0.121 ns
     - met
   * - hold, fast func
     - +0.055 ns
     - +0.055 ns
   * - placed cell area
     - 414,620 um2
     - 414,728 um2
   * - wire length
     - 1.252 m
     - 1.254 m
   * - power, workload
     - 14.690 mW
     - 14.690 mW
   * - IR drop
     - 0.0812 %
     - 0.0812 %
   * - DRC (kit deck)
     - not run
     - 3 of 3, 89 minutes

The full sign-off of the second round (``--record``) passed 27 checks. It
failed only slack and record, on the three pending rows that no longer
failed, so ``signoff/pending`` was emptied and the run was started again
for a clean verdict.

The slice's own checks on this database: scan chains 8 of 473 to 474
flops and shift 8 of 8; clock insertion 1.307 to 1.604 ns slow (skew
0.296 ns) and 0.604 to 0.735 ns fast; IR at 1.25 times the workload 0.102 %
on VDD and 0.097 % on VSS, worst electromigration 19.76 % of the DC limit
(Metal1).
