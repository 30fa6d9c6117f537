===========================================
Sign-off's function group at commit adcf8d8
===========================================

We ran ``signoff run`` with ``--only lock,design,bench,mutants`` on the slice's configuration and
the mutants check on the top's, on the RTL and bench of commit adcf8d8, each with its own ``--out``.

.. code-block:: text

   phb_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        14 of 14 items passed, 513 s
   FAIL  mutants      1 of 2 items passed, 740 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

   lilypad_phb
   FAIL  mutants      1 of 2 items passed, 789 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The bench passes at both levels, and the mutants drawn in control logic are caught at both (the
second item). The draw over all modules is short at both levels. The survivors are listed in each
run's ``mutants/mutants.csv``. Among them:

- the slice: arming ignoring the epoch compare, the flow-table half select for flows 128 to 255,
  the drop walker's flow register, the candidate search, reception slot 3's end, and the BIST
  pattern and access registers of two collars;
- the top: the slices' link port grant, ingress mid-packet state, a flow-table write enable, a drop
  run offset, and the BIST controller's descending elements.

Both misses stand in ``signoff/pending`` until the bench gets cases for them. A collar's pattern
register inverted flips write data and expected data together, so it may change nothing that the
ports show.

Not run: coverage, gate-level simulation and every layout check.
