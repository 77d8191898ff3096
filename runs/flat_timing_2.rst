Flat timing 2 and 3: the top's clock balance and the station's ready
===================================================================

Flat timing 1 (``verify_flat_timing``) found the engine's first port budgets
inconsistent on the valid-to-ready paths through the top. After the budgets
were re-derived (engine route 2) and both levels rebuilt and signed off
(engine sign-off 2, cluster sign-off 1), flat timing 2 read their sign-off
netlists and parasitics and still failed::

   flat func slow: WNS 47.6 ps, TNS 0.0 ps, worst hold -24.6 ps
   MISS u_engine1/match_ready in 747.2 ps against 722.0 ps
   MISS u_engine5/match_ready in 760.1 ps against 722.0 ps
   MISS u_engine6/scan_out top 706.3 ps against 700.0 ps

Causes
------

- Hold. The top's clock tree aims each column's delay lines at the engine's
  insertion from its slow view. It took the late clock tree path, which the
  SRAM clock buffers had made the engine's latest sink (351 ps, against a
  register mean of 287 ps). The top's registers then trailed the engines' by
  about 100 ps, and a short path from ``east_credit`` into the top missed
  hold. The SRAM buffers now take their clock from the net above their leaf,
  and the top aims at the middle of the engine's early and late clock tree
  paths (287 ps at 0 ps slew).
- Ready. A station's weighted round robin searched up to eight turns from a
  binary pointer, about 580 ps of logic between one engine's ``match_valid``
  and the other's ``match_ready`` in column 1. The station now decodes each
  ready from the order of its three sources, which follows from the pointer
  register alone, so a ready needs only the valids of the sources ahead of
  it. The testbench passed every run with the new station, with each engine
  still getting one eighth of the port under contention.
- Scan output. The wire from the eastern engines' ``scan_out`` to the
  cluster's west edge took up to 290 ps, so the engine now leaves 780 ps
  outside instead of 700.

Results
-------

Flat timing 3 ran on both levels rebuilt with these changes (and with the
engine's port buffers kept through repair, engine route 3), on netlists and
parasitics extracted from their routed databases:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat 2 WNS / hold (ps)
     - Flat 2 budget misses
     - Flat 3 WNS / hold (ps)
     - Flat 3 budget misses
   * - func, slow
     - +47.6 / -24.6
     - 6
     - +86.6 / +19.8
     - 0
   * - func, fast
     - / -3.2
     - 0
     - +300.5 / +6.8
     - 0
   * - scan_shift, slow
     - / -24.6
     - 0
     - +5438.1 / +19.8
     - 0
   * - scan_shift, fast
     - / -3.2
     - 0
     - +5667.3 / +6.8
     - 0

The clock check (``make verify-clock``) passed at both levels and corners.
The worst input of any engine now uses 514 ps of its 555-ps budget (``rst_n``),
no ready path comes near its 722 ps, the valids use at most 189 ps of their
226 ps inside the engine, and ``scan_out`` needs at most 651 ps of its 780 ps
outside. The final figures are those of ``make verify`` on the sign-off runs'
netlists and parasitics (see the README).

On the sign-off runs
--------------------

``make verify`` on the netlists and parasitics of engine sign-off 3 and
cluster sign-off 2 gave::

   flat func slow: WNS 88.4 ps, TNS 0.0 ps, worst hold 19.5 ps
   flat func fast: WNS 301.9 ps, TNS 0.0 ps, worst hold 6.8 ps
   flat scan_shift slow: WNS 5430.9 ps, TNS 0.0 ps, worst hold 19.5 ps
   flat scan_shift fast: WNS 5658.9 ps, TNS 0.0 ps, worst hold 6.8 ps

with every engine budget met in all eight placements, and the scan shift,
four-state reset, clock and latency checks passed on the same runs.
