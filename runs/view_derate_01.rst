The link's timing views and the SDC's derates
=============================================

Class: hold at FF, flat against the level (the gap between the top's sign-off
and flat timing on the link's inputs). Data: link-10 and top-15 of the first
clean ``make signoff`` (``runs/signoff_01.rst``), read again in three sessions
at FF in the functional mode.

What was run
------------

1. Flat timing (``scripts/load_flat.tcl``, both levels' sign-off netlists and
   SPEF), the worst hold path through ``u_link1/lane_data[*]``.
2. The top's sign-off setup (its netlist and SPEF with the link's FF view, the
   same libraries and SDC as its ``timing`` check), the same path.
3. The link alone (its ECO database and the flow's SPEF, the link's SDC
   without ``set_driving_cell``, propagated clock, source latency 0), the
   hold check from ``lane_data[28]``, with the derates and without, and the
   view written by ``write_timing_model`` in each state.

The tool's lines
----------------

Flat, ``lane_data[92]`` to ``u_link1/u_rx/lane_word[28]``: data reaches the
link pin at 238.3 ps and the flop's D at 293.3 ps (five buffers inside the
link, 55.0 ps); the flop's clock arrives at 282.2 ps; with 8 ps of
uncertainty and 4.6 ps of library hold time the slack is -1.5 ps.

Top through the view, same path: data at ``u_link1/lane_data[28]`` at
238.5 ps, the link's clock pin at 140.4 ps, 8 ps of uncertainty and a
"library hold time" of 81.3 ps from the view: slack +8.9 ps.

Link alone, derated: data 53.5 ps to D, clock 139.7 ps to the flop, hold
4.6 ps, uncertainty 8: slack -98.7 ps, so the input asks 90.7 ps of hold
after the clock pin. The view written in the same session says 81.26 ps for
a falling input. Without the derates (0.95 early, 1.05 late), the clock path
is 133.0 ps and the data path 56.3 ps, and 133.0 + 4.6 - 56.3 = 81.3: the
view's figure.

Cause
-----

``write_timing_model`` writes the block's nominal delays and leaves the SDC's
derates out. The top derates the view's delay arcs (clock to output) itself,
so those agree with flat timing, but a setup or hold constraint is no delay:
the 5% on the link's own clock path (133 ps at FF) and data path (56 ps) went
missing from every input check, 9.4 ps on this one. That is most of the
10.4 ps between the top's sign-off (+8.9) and flat timing (-1.5); the rest
is the clock pin's wire and slew, which the view does not see.

Fix
---

``flow/scripts/view_derate.tcl`` writes the view and then shifts each input's
setup and hold constraints by what the derates change on that input's worst
path: its slack without the derates less its slack with them, for each data
edge and capturing clock. The link's views for the top and the hand-off's
top views are written through it.

Figures
-------

On link-10's FF view: 368 constraints shifted, at most 18.8 ps; the falling
hold constraint of ``lane_data[28]`` went from 81.26 to 90.73 ps, the link's
own derated figure. The session took 76 s more than the plain view.

The top built against the new views, and flat timing on it, are in the run
that follows this change (``runs/index.rst``).
