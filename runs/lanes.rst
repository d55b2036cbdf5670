Lane count from the first synthesis
===================================

The requirements accept 24 to 32 lanes after trial synthesis and ask for the count that comes
nearest 48,000 placed cells. We synthesized the full RTL with ``make synth`` (Yosys, ASAP7 LVT
SS Liberty, flattened, mapped for delay at 1.0 ns) first at the planned 32 lanes and then at 24.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - clock gates
     - cell area (um2, macros excluded)
     - RTL commit
   * - 32
     - 76,032
     - 18,217
     - 1,168
     - 11,029
     - cfc2a42
   * - 24
     - 64,098
     - 14,499
     - 904
     - 9,027
     - 0d56f3a
   * - 32
     - 76,619
     - 18,426
     - 1,168
     - 11,129
     - c1a1471

The last row repeats the 32-lane synthesis on the RTL of the end of the day (``make synth
FLOW_LANES=32 FLOW_DIR=build/synth32``), after the decoder's storage was clock-gated: the
count stayed within 1% of the first one, so the choice stands.

The decoder lanes and shifter take about 1,500 cells a lane, and the rest of the block about
28,000. At 32 lanes the count is 58% over the plan, mostly because the edge stack, the message
queue and the posterior queue of each lane are flip-flops (about 460 a lane) and because
synthesis buffers the wide control fan-out into the lanes. Even at 24 lanes the count stays
above 48,000, so 24 is the nearest accepted value and the design is built there. Placement,
scan and hold repair add to it, so the placed figure in runs/runs.csv is the one to compare.

What we did not do: trade storage for fewer lanes below 24, or move the lane storage into
latches or register files. Both would change the architecture and need a review first.
