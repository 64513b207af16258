Bank: outputs built for the top's route (not adopted)
====================================================

The repaired tile (the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it") broke the slew limit on 111 pins,
all on the row-0 banks' return nets, which run about 110 um up the channels
to the band. The bank's SDC loaded every output with 4 fF, so its output
drivers were sized for no wire. This run rebuilt the bank with the load that
the tile measured, to see whether the bank can carry it.

Measured load
-------------

An OpenROAD session read the repaired tile's final database and SPEF at SS
and listed, for every output pin of the eight banks, the wire capacitance
and the pins it drives:

.. list-table::
   :header-rows: 1

   * - outputs
     - row 0 (banks 0 to 3), mean and worst
     - row 1 (banks 4 to 7), mean and worst
   * - ``ret_data`` (1,024 pins a row)
     - 19.4 fF, 47.6 fF
     - 1.9 fF, 6.7 fF
   * - ``ret_ecc``
     - 19.4 fF, 33.8 fF
     - 1.7 fF, 4.4 fF
   * - ``log_rd_data``
     - 20.5 fF, 35.0 fF
     - 2.1 fF, 5.0 fF
   * - ``scan_out``
     - 13.2 fF, 20.9 fF
     - 8.1 fF, 15.2 fF

The bank's func and shift SDCs then loaded every output with 50 fF and held
its transition to 250 ps, leaving the wire 70 ps of the top's 320 ps limit.

Result
------

``make bank`` rebuilt every stage from synthesis (five threads). The outputs
took larger drivers, and the bank grew from 18,504 to 20,534 cells after the
tree, at 53% utilization. Three faults followed:

- Repair during global routing stopped with ``GRT-0228`` (horizontal edge
  usage 65535, an underflow) in the incremental router. Routing every net
  again after repair got past it.
- At global route the scan-enable paths missed setup by up to 16.9 ps
  (``in_data[203]$_DFF_P_/SE``). The previous bank's worst at that stage was
  -5.1 ps.
- After detailed routing six fail-log clock-gate enables missed setup by 5.7
  to 17.9 ps at SS::

      Startpoint: read_data[280]$_DFF_P_
      Endpoint: u_fail_log.g_entry[5].u_clock_gate.u_icg
      275.3  clock network delay (propagated)         launch
       91.1  clock network delay (propagated)         capture
      -17.9  slack (VIOLATED)

  The gates are clocked near the tree's root, 184 ps ahead of the flops that
  feed them, and the 288-bit compare and AND tree that makes the enable fills
  the rest of the cycle. ``repair_timing`` left these endpoints alone in
  every pass.

Two repairs were tried on the routed database. Letting the resizer grow the
scan flops (SDFHx2 to x4) changed nothing, since the repair did not take up
these endpoints. Swapping every cell on the failing enable paths to SLVT,
register included, took the worst to -3.6 ps but left a hold path at FF at
-4.8 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow's own report)
     - bank of the run record "Bank, placement to GDS"
     - outputs at 50 fF
     - with SLVT enable paths
   * - setup at SS (ps)
     - +1.0
     - -17.9
     - -3.6
   * - hold at FF (ps)
     - +4.2
     - +2.9
     - -4.8
   * - cells after the tree
     - 18,504
     - 20,534
     - 20,534
   * - hold buffers at global route
     - 1,000
     - 943
     - 943

Decision
--------

The change was reverted, and the bank stays at its signed-off database. The
return nets' slew stays open at the top. The root of the bank's miss is the
clock gates' place in the tree, which ties the fail log's enable path to a
cycle less 184 ps. Two ways remain: clock the fail-log gates from a later
point of the tree, which the tree builder does not offer and needs its own
script, or give the channels between the bank columns repeater rows at the
top, which leaves the bank alone. Neither was run.
