Flow bring-up on a development netlist
======================================

Run ``dev-1``. Before the RTL synthesized, we brought the flow up on a netlist of
our own that had the block's ports, the nine fakeram macros under their real
instance names and one register stage per lane, about 9,300 cells. It is not
committed. Every script was proved on it from synthesis to placement, and each
failure below changed a script. Figures are from that netlist and say nothing
about the block's timing.

Outline
-------

OpenROAD takes a rectilinear die and core (``initialize_floorplan`` with six
corners), cuts the rows at the notch, and the pin placer puts pins on the notch's
inner edges. We therefore made the notch real in the outline itself and added
obstructions on M1 to M9 and a hard blockage over it, so that neither the router
nor the grid enters it.

Power grid
----------

The first grid tied M6 to M8 directly::

    [WARNING PDN-0178] Remaining channel (4.3200, 4.3110) - (305.5320, 129.5610) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east-west, so they never cross and no via can join them. The
grid now has thin M7 straps (0.544 um at the 21.6 um mesh pitch, 5% of the M7
tracks) under the M9 straps, joined with a cut pitch of 0.078 um on V6 and V7.

Lane bands
----------

Exclusive regions with the lane groups made global placement diverge::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts every site outside a region as blocked when it places that
region, which leaves a band no free area. The slice script therefore places in
two passes: a timing-driven pass with no fences, then every register whose name
holds ``g_lane[t].`` is moved into band t and held while an incremental pass
settles the rest. The regions exist for the legalizer only. Before each
legalization a lane register joins its own band's group and every other cell
joins the group of the band it lies in.

The first check after that still found 300 registers of one lane in the band
below, because they were grouped by location after the second pass had moved
them by less than a band. Registers are now grouped by name.

Legalization
------------

::

    [INFO DPL-0034] Detailed placement failed on the following 13 instances:
    [INFO DPL-0035]  place2354
    [ERROR DPL-0036] Detailed placement failed.

The placer had left buffers of the macros' shared address and enable nets at the
centroid of the five message macros' pins, over the macros, further than the
legalizer's default reach of 500 sites. The legalizer may now move a cell 150 um
across and 100 um up, which covers the message arm.

Checks
------

``check_placed`` found the supply pins of the cells added by ``repair_design``
open; the placement script now runs ``global_connect`` after repair. The first
``check_scan`` stopped at the first repair buffer on a flop's output; it now
looks through buffers to the next SI pin.

Each check was then run on a copy of the placed database damaged for it
(``make check-faults``). Every fault was caught:

============================  ================  ==================================================
fault                         check             first failure line
============================  ================  ==================================================
message macro 2 turned R0     check_floorplan   faces R0, planned MY
sample pin on the south edge  check_floorplan   s_smp_tdata[0] is on 'south', planned west
scan_en pin on M8             check_floorplan   scan_en has a shape on M8
register in the notch         check_floorplan   ack_core_reg lies in the notch
lane 3 register east of band  check_slices      band 3 is (126.090 14.850)-(177.714 18.360)
30% of cells swapped to SLVT  check_slvt        SLVT share 30.0% is above 28%
one SI pin cut                check_scan        chain 13 forks or breaks after cfg[31]_reg
one VDD pin cut               check_placed      _08371_/VDD is not on VDD
all standard cells removed    check_floorplan   placed utilization 49.2% outside 50% to 62%
SDC names a missing port      check_placed      port 'm_dec_tstrb' not found
============================  ================  ==================================================

Synthesis of the RTL
--------------------

The first synthesis of the RTL stopped in ``rename -wire``::

    ERROR: Assert `count_id(cell->name) == 0' failed in /.in/yosys/kernel/rtlil.cc:2881.

``opt_clean -purge`` had dropped the RTL names of the registers that drive
``m_dec_tdata`` and ``reg_rdata``, so all 64 and 32 flops of each port took the
port's name. A plain ``opt_clean`` keeps those names
(``u_dec_out.m_dec_tdata[5]_reg``).

Not checked
-----------

No timing figure of this netlist means anything, and no routing was run.
``signoff run --early`` was not run here, because ``design.json`` and
``signoff/ldpc_dec.toml`` did not exist yet.
