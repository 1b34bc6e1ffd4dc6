..
   ============================================================================
   r03_function_checks.rst  Bench, mutants and the netlist reading
   ============================================================================

==========================================
r03 Bench and mutants
==========================================

1 Runs
======

``signoff run signoff/lochsa_sus.toml --only lock,design,bench,mutants``, as
``make function-signoff`` runs it in CI.

2 Netlist reading
=================

The first mutant run stopped before its first mutant::

   error run: with no mutant on, run test=workload of lochsa_sus_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL edge 2476: result beat 0 of
   group 0

The bench passed on the RTL itself. Reading one module at a time through the
sign-off front end showed ``sus_control`` and ``sus_basis`` as the cause. Two
forms in them gave a netlist that Verilator simulates differently from the
RTL:

* unpacked register arrays shifted as pipelines (the operation record in
  ``sus_control``, the scale stage in ``sus_basis``), and
* writes through an indexed part-select with a variable offset
  (``pending_user_q[6*find_lane_q +: 6]``, ``stage_data_q[32*walk_user +: 32]``),
  which the written netlist expresses as a part-select with a negative start.

The arrays became packed shift registers and the writes became case
statements over constant slices. The function did not change, and the bench
passed on both the RTL and the netlist afterwards.

3 Survivors
===========

The next run caught 25 of 30 mutants over all modules, under the bar of 85%.
Each survivor was answered with a test, as the following table shows.

=======================================  =====================================  ===========
Survivor                                 Test added                             Now
=======================================  =====================================  ===========
``ev_take`` stuck at 1 in the            Result holds of 1,500 to 4,000         caught
sequencer's event state                  cycles in the stalls run
``weight_q[10]`` of user 59 stuck at 0   Users 58 and 59 equal but for weight   caught
                                         bit 10, deciding round 1
``pending_valid_q[0]`` stuck at 1        A round with no active user left       survives
Clock gate of user 54 inverted                                                  survives
Coefficient saturation constant          None: unreachable with unit-norm       survives
                                         basis vectors
=======================================  =====================================  ===========

The last run at commit bbb0855 caught 90% over all modules and 90% of the
control draw (bars 85% and 70%). The remaining survivors are listed as weak
points in the README: a coefficient never saturates in any case, a clock gate
inverted on one register group does not change a result at zero delay, and
the sequencer's batch load on an empty pending list is not observed.

4 Coverage
==========

``signoff run --only coverage`` at commit 2f47669 gave 98.8% of lines and
96.3% of branches, with nothing excluded. The branches not reached are the
saturation arms of the coefficient, the squared projection, the rebuilt
residual and the basis values, the default arm of the sequencer's state case,
which no reachable state takes, and three leading-zero ranges of the
reciprocal square root.
