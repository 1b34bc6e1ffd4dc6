..
   ============================================================================
   r04_reset_four_state.rst  Four-state reset check
   ============================================================================

==========================================
r04 Four-state reset check
==========================================

1 Run
=====

``make xreset`` builds ``checks/xreset_tb.v`` with the RTL in Icarus
Verilog. The block starts from unknown state with ``rst_n`` and the stream
inputs unknown, is reset for eight cycles, and then takes the ``first`` case:
groups under the reset configuration and a short packet. The check fails on
any unknown value of ``s_axis_tready``, ``m_axis_tvalid`` or ``scan_out`` after
reset, on an unknown ``m_axis_tdata`` or ``m_axis_tlast`` while
``m_axis_tvalid`` is high, and on a result beat count other than the case's.

2 Result
========

At commit bbb0855::

   XRESET PASS: 22200 cycles, 19 result beats, no unknown control output

The check was run once on a copy of the RTL whose ``sus_results`` keeps
``out_valid_q`` through reset. It failed as it should::

   XRESET FAIL cycle 12: tready 1 tvalid x scan_out 00000000
   XRESET FAIL: 0 result beats, 19 expected
   XRESET FAIL: 0 of 3 result packets ended within 80000 cycles

An earlier version of the check sampled the input handshake half a cycle
late and counted beats wrongly. The handshake is now sampled at the edge
where it completes.
