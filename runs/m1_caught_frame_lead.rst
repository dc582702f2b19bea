M1: the caught-frame lead in the replay model
=============================================

The replay model (see Protocol models) checks that egress never underruns
inside a frame that a replay catches while it is still arriving. With the
lead scaled from the first figure of 8 lines, which covered the worst
write wait alone, the model found an underrun:

.. code-block:: text

   rrb_replay, 4 banks, region 8, MTU 3 lines, lead 2
   Invariant "egress underrun in a replayed frame" failed
   1,934,636 states, 102 s

In the trace the frame's third line commits after its read slot has
passed, and the next slot for its bank comes too late for the egress. The
lead must cover the write wait and the read slot wait together, and the
MAC can fill that span with a burst of one beat a cycle. The design's lead
was raised from 8 to 12 lines (11 cycles of span at one beat a cycle, plus
one line for the phase of the ingress pattern).

A second finding of the same model: a caught frame counts as complete only
when all of its lines are committed. The variant that counts its last
ingress beat instead fails the same invariant (6,098 states, under 1 s).

The final model runs at a smaller size (region 4, frames of 2 lines), where
the lead is the whole frame, and passes in 45 s. It does not confirm the
figure of 12; the testbench's ``catch_up`` run measures it on the RTL.
That figure was later raised to 23, after ``two_port_replay`` with seed 1
underran behind the 11-cycle hold of the ingress rate limit (see the
specification, Frames still arriving).
