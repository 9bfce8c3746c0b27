The purge's end laid out: top-31
================================

The scheduler's purge now ends once one link is left with words of the
carrier (``82ce9db``, ``cca1fdc``), which changes the top's RTL, so the top
was laid out again. The link's RTL and flow inputs did not change, so link-15
(the database of the clean run of ``8c416c4``, ``runs/signoff_07.rst``) was
kept. The runs below used that run's build folder: a fresh clone with every
tracked file dated at its last commit, so that make redid exactly the stages
whose inputs had changed since (the top from synthesis on, and no link
stage). The Makefile's thread counts were kept (10 for the top's flow and
ECO).

Top-31 (commit ``a765feb``)
---------------------------

Synthesis gave 32,586 cells against 30,271 for top-29 (Yosys' count). Global
routing needed several rounds of extra iterations and took off the non-default
rule of six clock nets (one for top-29), 1,681 s against 313 s for top-29, and detailed
routing ended clean. The final report read setup -24.1 ps at SS (top-29
-26.4 ps). The ECO clock and swap sessions ran as before (141 swaps). The
route session found one clock leaf over its slew threshold and moved it::

  eco: clock slew 66.7 ps on clknet_4_15__leaf_clk_column_1_outputs_net, clkbuf_4_15__f_clk_column_1_outputs_net moved from (208.01, 169.83) to (233.81, 203.58) um

It added 12 hold buffers, and its own extraction after routing read hold
-10.2 ps at FF on carrier buffer 3's output register ``car_data[59]``, which
it had left for want of setup room (+25.8 ps at SS there). ``signoff run
signoff/iqr_top.toml --record``: SIGNOFF FAIL::

  hold/func/FF -0.008746 ns (at least 0), car_ready[3] to g_carbuf[3].u_carbuf/car_data[59]$_DFFE_PP_/D; 3 of 12180 endpoints miss
  output_hold/func/FF -0.002313 ns (at least 0), g_carbuf[3].u_carbuf/car_data[20]$_DFFE_PP_/QN to car_data[212]; 8 of 549 endpoints miss
  pending/slew/func/TT: nothing fails under the pending row iqr_top:clocks:slew/func/TT: remove the row

The clock slew is met after the leaf move, so the pending rows for it had to
go. The hold miss at ``car_data[59]`` comes from the output stage's clock:
the ECO clock session had clocked the stage late for setup, so
``car_ready[3]`` reaches the D pin's OA21 through a short branch (an OR2
straight into its A2) 10 ps too early at FF, while the setup path takes a
buffer and a NAND2 more into the same cell. The output misses are the
registers behind the moved leaf, whose clock now arrives earlier. The route
session put no buffer on either: at the D pin the setup slack had no room,
and output ports were left out of its hold repair.

The route session now walks a hold path back from such an endpoint to the
first cell input whose own setup slack has room, and repairs output ports in
the functional mode, whose budget matches sign-off's, with a buffer on the
port's output buffer input (``6744689``; ``IQR_ECO_HOLD_BRANCH``, which only
the top's session sets). On top-31's swap database it put the buffer of
``car_data[59]`` on ``g_carbuf[3].u_carbuf/_1990_/A2`` (setup there +103.5
ps) and 13 buffers ahead of ``car_data`` outputs.
