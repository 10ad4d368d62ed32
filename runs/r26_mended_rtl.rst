Run 26: the mended RTL of 7217f8e through the flow (not signed off)
===================================================================

Run 26 is ``make flow-final FLOW_CORES=12`` in a new worktree of main at
7217f8e (the JC with II and DI of ITU-T G.709 Annex D, Table D.2, and the
settled ``cfg_ack`` after a request cut by ``rst_cfg_n``), with ``build/``
linked to an empty cache folder. It started at 07:53 and wrote
``6_final.odb`` and the GDS at 13:37 (5 h 44 min). The flow's scripts are
those of release 1.0 (ee848b3); only the RTL, bench, model and tables
differ.

- Synthesis 2 min 47 s (run 25: 6 min 41 s, run 24: 3 min 30 s).
- Tree stage: 8,347 hold buffers in the fast func session (run 25: 8,327).
  After the last slow session on the global route: setup +37.6 ps and hold
  +18.3 ps on the flow's own estimate (not sign-off's).
- Detailed route: violations after passes 0 to 16: 62,465 (50,579 in its
  first optimization), 19,930, 17,422, 5,053, 3,048, 2,321, 1,882, 1,695,
  1,557, 1,365, 906, 815, 571, 514, 269, 220, 185. The flow stops after 16
  passes (``DETAILED_ROUTE_END_ITERATION``), so the routed database keeps
  185 violations. Route 5 h 4 min on 12 threads, peak 33.4 GB. Run 25 had
  none left after pass 16, and 11,256 after pass 1 against 19,930 here.

The placement differs from run 25's in detail only (``r26_overview.png``,
the final database, against ``r25_overview.png``); the cause of the slower
convergence was not looked into.

Not done in the session: the ECO stage that would mend the 185 violations
(``make flow-eco``, which has never completed on this block), ``make
views``, the sign-off run and our own checks on this database. So the
mended RTL is not signed off, its shift-mode models were not built from a
routed database, and the views in ``views/`` are still release 1.0's.

Beside the run: the shift-mode models and ``scripts/port_timing.sh`` of
c99c855 were tried on this run's placed database with estimated
parasitics (func 1,540 arcs, shift 212, none differing; with one shift
setup arc moved by 500 ps the check fails), and ``make function``
(signoff ``--only lock,design,bench,coverage,mutants``, 3 jobs) passed at
9718210: 17 bench items, lines 99.8%, branches 97.6%, mutants 100% in
both sets.
