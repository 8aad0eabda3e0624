Palitana-LL integration notes
=============================

Palitana-LL (top module ``cxl_ll``) is the CXL 256-byte-flit link layer and
ARB/MUX of the controller's x8 port, built flat in ASAP7 at 1.0 GHz. It holds
its standard cells, 18 SRAMs and the SerDes team's PCS hard macro ``u_pcs``,
which sits inside the block on its south edge. Its channel ports face the
transaction layers across the north edge. You receive it as a hard block: the
GDS, the final netlist, the SDC of each mode, the PCS views and the abstract
``cxl_ll.lef``. Place the abstract as it is delivered. Nothing in it needs to
change at the top level.

The figures in this guide come from run route-6, whose final database is
release 1.0's, unless a section says otherwise. Release 1.1 is release 1.0 with
ECO 1, whose abstract equals release 1.0's pin for pin; its release run
(release-1.1) built the views of both and gave the figures of section Checking
the integration. Release 1.2 is laid out anew from the RTL on the same outline
and pins; in its release run (release-1.2) the abstract equals release 1.1's
pin for pin, and that run's figures are in its record and the README. The
forwarded clock's lead, the model check, the port register offsets, the supply
current, the static drop, the PCS current and check-top give release-1.2's
figures; the other figures of this guide are still route-6's and release
1.1's. One of the design plan's own
targets, the clock offset of the channel port registers, is still open
(section Port budgets).

Block and abstract
------------------

The abstract (route-6) is a LEF macro of class BLOCK, 267.84 x 169.02 um
(45,270 um2), with its origin at the lower left corner. Inside the block,
signals are routed on M1 to M7, and M8 and M9 carry the power grid. The abstract
has signal pins on M4 to M7 at the north and west edges and supply pins on M9.
It obstructs the whole outline on M1 to M8, which covers the PCS and every
other object of the block. On M9 it obstructs the outline between the supply
straps and leaves the straps' columns open over the full height, so that your
own M9 straps can run over the block's pins (section Power).

Place the block in R0. Mirrored, its pins would fall between the tracks, and
the channel ports would no longer face the transaction layers.

The block's pins lie on the kit's routing tracks, and its outline on the
standard-cell grid, in the block's own coordinates. They stay there at the top
when the block's origin moves by a common multiple of every pitch involved.

.. list-table:: Placement grid
   :header-rows: 1

   * - Grid
     - Direction
     - Offset (um)
     - Pitch (um)
   * - site ``asap7sc7p5t``
     - x
     - 0
     - 0.054
   * - rows
     - y
     - 0
     - 0.27
   * - M5 tracks (north pins)
     - x
     - 0.012
     - 0.048
   * - M7 tracks (north pins)
     - x
     - 0.016
     - 0.064
   * - M4 tracks (west pins)
     - y
     - 0.012
     - 0.048
   * - M6 tracks (west pins)
     - y
     - 0.016
     - 0.064

The least common multiple of 0.054, 0.048 and 0.064 um is 1.728 um, and that of
0.27, 0.048 and 0.064 um is 8.64 um (32 rows). Place the origin at an x that is
a multiple of 1.728 um and a y that is a multiple of 8.64 um. Every pin then
lies on a track of its layer in your grid, and the outline on your rows.

The GDS (``build/cxl_ll/6_final.gds``) holds the 18 SRAMs and the PCS as empty
cells named after their LEF macros (``fakeram_256x128``,
``fakeregfile_128x64`` and ``cxl_pcs``), because the kit ships no layout of the
SRAMs and the PCS comes as views only. Their layouts must be merged into these
cells at the top.

Pins
----

Each signal pin is a rectangle 0.3 um deep from the edge, 0.024 um wide on M4
and M5 and 0.032 um wide on M6 and M7. Within each group of two layers the pins
alternate between the layers. The counts and layers below are those of the
route-6 abstract.

.. list-table:: Pin map
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Count
   * - ``cache_tx_*``, ``mem_tx_*``, ``io_tx_*``
     - North
     - M5, M7
     - 646
   * - ``link_clk_out``
     - North
     - M5
     - 1
   * - ``cache_rx_*``, ``mem_rx_*``, ``io_rx_*``
     - North
     - M5, M7
     - 646
   * - ``ring_in_*``, ``ring_out_*``
     - West
     - M4, M6
     - 98
   * - ``ring_clk``, ``ring_rst_n``, ``link_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - West
     - M4, M6
     - 6
   * - ``scan_in*``, ``scan_out*``
     - West
     - M4, M6
     - 32

The transmit ports run from x 3.276 to 170.896 um, above the replay SRAMs. They
are ordered by bit and then by channel (``cache_tx_data[N]``,
``mem_tx_data[N]``, ``io_tx_data[N]``), with the valid and ready pins first.
Neighbouring pins are about 0.26 um apart, and pins on one layer about 0.52 um
(0.480 to 0.576 um).

``link_clk_out`` is at x 172.044 um, at the east end of the replay row.

The receive ports run from x 173.100 to 264.592 um, above the queue SRAMs, with
CXL.cache first, then CXL.mem and CXL.io, each channel in bit order.
Neighbouring pins are about 0.142 um apart, and pins on one layer about 0.284 um
(0.240 to 0.320 um).

The west edge carries its 136 pins from y 3.420 to 70.800 um, below the replay
SRAMs. From the south they are the ring input and output ports (up to
51.856 um), then ``ring_clk``, ``ring_rst_n``, ``link_rst_n``, ``scan_clk``,
``test_mode`` and ``scan_en`` (52.332 to 54.800 um), then ``scan_in`` and
``scan_out`` (from 55.308 um). Neighbouring pins are about 0.50 um apart, and
pins on one layer about 1.0 um (0.960 to 1.024 um).

The supply pins are straps on M9 inside the outline. VDD and VSS alternate
5.4 um apart.

.. list-table:: Supply pins (route-6)
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Left edges, first to last (um)
     - Extent in y (um)
   * - VDD
     - 24
     - 2.0
     - 10.8
     - x 8.72 to 257.12
     - 2.151 to 166.869
   * - VSS
     - 25
     - 2.0
     - 10.8
     - x 3.32 to 262.52
     - 2.151 to 167.32

Clocks
------

.. list-table:: Clocks at the boundary
   :header-rows: 1

   * - Port
     - Direction
     - Period
     - Mode
   * - ``link_clk_out``
     - out
     - 1.000 ns (1.0 GHz)
     - func (carries ``scan_clk`` in shift)
   * - ``ring_clk``
     - in
     - 5.000 ns (200 MHz)
     - func
   * - ``scan_clk``
     - in
     - 10.0 ns (100 MHz)
     - shift

The link clock starts at the PCS PLL output ``u_pcs/link_clk`` inside the
block, so you supply no link clock. The block forwards it on ``link_clk_out``
ahead of its own registers. The timing of the channel ports counts from the mean
clock arrival ``M`` of the block's ``link_clk`` flip-flops, so the transaction
layers' registers must be clocked at ``M`` as well. Build their tree from
``link_clk_out`` with the insertion delay at SS and FF that the interface
specification states (section Forwarded clock, table "Insertion delay of the
transaction layers' tree"). The block holds the lead of ``link_clk_out`` over
``M`` to that table with 5 fF on the port. In release-1.2 the lead is
113.2 ps at SS and 64.6 ps at FF (``make check-clock-out``; route-6 gave
115.5 and 78.3 ps). Drive the port into one small
buffer at the root of your tree, placed next to the pin, so that the port
keeps its 5 fF, and treat ``link_clk_out`` as a clock net.

``ring_clk`` runs at 200 MHz and is asynchronous to the link clock. The block
crosses between the two clocks internally, by handshakes and two-flop
synchronizers, so declare the two clocks asynchronous in your constraints.

``scan_clk`` is the shift clock. While ``test_mode`` is 1 it drives both of the
block's clock trees and leaves on ``link_clk_out`` (section Test mode).

Timing models
-------------

For each corner the views hold two Liberty models of the block, a late one and
an early one, because one Liberty table cannot give both the earliest and the
latest arrival at a pin. Read both for each corner.

.. list-table:: Timing models
   :header-rows: 1

   * - Corner
     - Conditions
     - Late model (``read_liberty -max``)
     - Early model (``read_liberty -min``)
   * - SS
     - 0.63 V, 100 C
     - ``cxl_ll_ss.lib``
     - ``cxl_ll_ss_early.lib``
   * - TT
     - 0.70 V, 25 C
     - ``cxl_ll_tt.lib``
     - ``cxl_ll_tt_early.lib``
   * - FF
     - 0.77 V, 0 C
     - ``cxl_ll_ff.lib``
     - ``cxl_ll_ff_early.lib``

The models are written from the functional constraints on the extracted final
design, with propagated clocks. The arcs of the channel ports are against
``link_clk_out``, and those of the ring ports against ``ring_clk``. In the
models ``link_clk_out`` is declared ``inout`` with ``clock : true``, because
OpenSTA ignores any timing group whose related pin is an output. Create your
link clock on the instance pin, where the block's arcs start. Then give the
transaction layers' registers the stated insertion delay, either through their
propagated tree or, with an ideal clock, by ``set_clock_latency`` on their clock
pins only. Never set the latency on the clock as a whole, because that would
shift the reference of the block's own arcs as well. The example gives the
registers the whole band of the insertion delay's tolerance, as section Hold at
the channel ports asks.

.. code-block:: tcl

   read_liberty -max cxl_ll_ss.lib
   read_liberty -min cxl_ll_ss_early.lib
   # ...
   create_clock -name link_clk -period 1000 [get_pins u_ll/link_clk_out]
   set_clock_uncertainty -setup 30 [get_clocks link_clk]
   set_clock_uncertainty -hold 8 [get_clocks link_clk]
   # tree_early, tree_late: the ends of the insertion delay's band at this corner
   set_clock_latency -min $tree_early [get_pins u_tl/*/CLK]
   set_clock_latency -max $tree_late [get_pins u_tl/*/CLK]
   set_propagated_clock [get_pins u_ll/ring_clk]

The models leave out the block's clock uncertainty, which you apply at the top
(30 ps for setup and 8 ps for hold on the link and ring clocks, as in the
block's SDC). The setup and hold constraints of the inputs are tables over the
transition at the pin, from 5 to 320 ps, so that your drivers and wires weigh
on them as in a flat timing. On the ring ports they also run over the
transition of ``ring_clk`` at the block's pin, from 5 to 80 ps, and so do the
delays of ``ring_out_valid`` and ``ring_out_data``. Propagate ``ring_clk`` from
the block's pin, as above, so that the models see the delay and the transition
of your clock net there. An ideal ``ring_clk`` reaches the pin at once and with
no transition, and in route-6 it made the models give 7.7 ps of ring hold slack
at FF where flat timing of the same top gives 0.3 ps. The delay
tables of the outputs count only the load outside the block, and the output
pins carry no capacitance of their own. The models describe func mode only. The
scan ports carry no arcs, and neither do ``link_rst_n`` and ``ring_rst_n``,
whose assertion is asynchronous and whose release the block times through its
own synchronizers. Section Resets gives the constraints that your top puts on
them.

``make check-models`` reads each model back against a wrapper of the block and
compares every port's setup and hold slack with the block's own timing of the
same paths on the netlist and SPEF, at 8 fF on the outputs, which lies between
the table points. It does so at eight pairs of data and ``ring_clk``
transition, which take in every index point of both axes and one pair between
them. On the views of route-6 built by this branch, the inputs agree within
0.01 ps at every index point, and the largest difference is 0.41 ps at SS,
0.51 ps at TT and 0.42 ps at FF, all at 30 and 15 ps, between the index
points. On release-1.2's views the largest difference is 0.40 ps at SS,
0.29 ps at TT and 0.22 ps at FF, at the same transitions. To time shift mode, or to check the
block flat, use the netlist ``cxl_ll.v`` with the SPEF of the corner
(``cxl_ll_ss.spef``, ``cxl_ll_tt.spef``, ``cxl_ll_ff.spef``) and the SDC of the
mode. The kit has one set of extraction rules for every corner, so the three
SPEF files hold the same parasitics.

Models against flat timing
--------------------------

``make check-top-flat`` times the routed top of ``make check-top`` again, with
the block's netlist, SPEF and func SDC in place of the models. The top's
registers keep check-top's clocks, and ``link_clk_out`` drives one root buffer
with 5 fF in all, as section Clocks asks of your tree. The clock runs
propagated through that buffer, whose delay is the stated insertion delay, so
that the link clock mux shared by the block's registers and yours is credited
once, as in your own propagated tree. The check compares the worst channel and
ring slack of each corner with check-top's model figure. It fails on a negative
flat slack and on a flat slack more than 5 ps below the model's, which is half
the insertion delay tolerance at FF.

The table gives the figures of route-6 before and after the transition tables
of section Timing models and the changes to the two checks described below.
Both sets of views were built on route-6's final database, the later one with
the code of this branch, and check-top's top was built again with the later
views.

.. list-table:: Flat against model slack in ps (route-6)
   :header-rows: 1

   * - Corner
     - Paths
     - Flat before
     - Model before
     - Flat minus model before
     - Flat after
     - Model after
     - Flat minus model after
   * - SS
     - channel setup
     - +336.6
     - +352.1
     - -15.5
     - +341.1
     - +340.4
     - +0.7
   * - SS
     - channel hold
     - +9.9
     - +13.6
     - -3.7
     - +14.3
     - +13.6
     - +0.7
   * - SS
     - ring setup
     - +4477.5
     - +4475.3
     - +2.2
     - +4441.8
     - +4441.6
     - +0.2
   * - SS
     - ring hold
     - +46.6
     - +49.2
     - -2.6
     - +81.5
     - +83.2
     - -1.6
   * - FF
     - channel setup
     - +602.3
     - +609.9
     - -7.6
     - +604.8
     - +604.5
     - +0.3
   * - FF
     - channel hold
     - +6.3
     - +8.8
     - -2.5
     - +8.9
     - +8.8
     - +0.1
   * - FF
     - ring setup
     - +4728.0
     - +4723.2
     - +4.8
     - +4715.6
     - +4715.5
     - +0.1
   * - FF
     - ring hold
     - +0.3
     - +7.7
     - -7.4
     - +16.6
     - +17.1
     - -0.5

Before, the check failed on channel setup at SS and FF and on ring hold at FF,
for three reasons:

- The models took every input edge as ideal. Your register reaches
  ``cache_tx_valid`` with 45 ps at SS and 21 ps at FF, which slows the block's
  input buffer by 11.7 and 5.3 ps. The constraint tables now carry this.
- check-top-flat set the insertion delay as a latency on the top's register
  pins. Their clock stayed ideal, so the timer took no reconvergence credit on
  the link clock mux (5.1 ps at SS and 3.2 ps at FF), which the block's own
  timing, and with it the models, does take.
- check-top kept ``ring_clk`` ideal up to the block, while the flat timing counts
  the top net's delay to the block's clock mux (7.8 ps at FF) and its 20 ps
  transition. check-top now propagates ``ring_clk`` from the block's pin. Its
  hold repair also estimates that net now, whose missing wire had left ring
  hold at FF at -2.0 ps once routed, and adds 197 hold buffers at FF instead of
  129.

After these changes every figure agrees within 1.6 ps, and the check passes.
The largest gap left, ring hold at SS, lies in the top's hold buffer that
drives ``ring_in_data[10]``. It takes 35.4 ps into the model's pin, which is one
lumped capacitance, and 33.6 ps into the block's routed port net in flat. On
ports driven this way the models can be optimistic for hold by about 2 ps.
Inside the block the worst flat setup slack is +11.1 ps at SS and the worst
flat hold slack +14.3 ps at SS and +4.3 ps at FF, the same as the block alone
for setup at SS and hold at FF. On the top that check-top now builds, with hold
repaired on its extracted wires (section Checking the integration), every figure
of the later views agrees within 1.8 ps, again at ring hold at SS, and the check
passes.

Port budgets
------------

Sign-off timed the ports against the budgets below, which the mode SDCs
(``constraints/cxl_ll_func.sdc`` and ``constraints/cxl_ll_shift.sdc``) apply at
SS, TT and FF. Each delay counts from the mean clock arrival of the block's
registers on the named clock. The mode SDCs take that arrival from the
``signoff`` command's installed ``sdc.tcl``, so read them where ``signoff`` is
installed. In ``cxl_ll_func.sdc`` and ``cxl_ll_shift.sdc`` of the views, each mean
arrival is already written as the clock pin of one register at that arrival
(``-reference_pin``).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Against
     - Input delay, max / min
     - Output delay, max / min
   * - ``cache_*``, ``mem_*``, ``io_*``
     - func
     - ``link_clk``, mean arrival ``M``
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - ``ring_clk``, mean arrival
     - 2.0 / 0 ns
     - 2.0 / 0 ns
   * - ``scan_in*``, ``scan_out*``
     - func
     - not timed (false paths, ``scan_en`` is 0)
     -
     -
   * - ``scan_in*``, ``scan_out*``
     - shift
     - ``scan_clk``, mean arrival
     - 4.0 / 0 ns
     - 4.0 / 0 ns
   * - ``cache_*``, ``mem_*``, ``io_*``, ``ring_in_*``, ``ring_out_*``
     - shift
     - no clock
     - at most 1.0 ns inside the block, no hold check
     - at most 1.0 ns inside the block, no hold check
   * - ``link_rst_n``, ``ring_rst_n``
     - func and shift
     - no clock
     - at most 1.0 ns inside the block, no hold check
     -

A maximum input delay of 400 ps leaves your register, clocked at ``M``, and the
wire to the pin 400 ps. A maximum output delay of 400 ps leaves 400 ps of the
next cycle to your side, from the pin to your register's setup. The minimum
delays of 0 ps mean that an input may change at ``M`` and that an output does
not change before ``M``, so the wire and logic on your side must cover your
registers' own hold time.

In func mode the SDC holds ``test_mode`` and ``scan_en`` at 0 by case analysis,
so the clock muxes select the PCS and ring clocks and every scan flip-flop its
functional input. In shift mode it holds both at 1, and it holds
``u_pcs/link_clk`` at 0 because the PCS is in reset and its clock stands still.
Both modes drive every input from a ``BUFx4_ASAP7_75t_L``, load every output
with 5 fF, put 30 ps of setup and 8 ps of hold uncertainty on every clock, and
derate cells and wires by 5% and the SRAMs by 10%. Keep your loads on the
block's outputs within 5 fF and your input slews within those of a ``BUFx4``,
or check the affected paths flat. The flow's own SDC
(``constraints/cxl_ll_flow.sdc``) differs from func only in leaving ``scan_en``
free for hold repair, and it is not part of the hand-off.

In release-1.2 the channel port registers are clocked from -41.8 to +23.5 ps
around ``M`` at SS, and from -36.3 to +24.3 ps at FF (``make layout-metrics``;
route-6 gave -42.2 to +28.7 and -34.7 to +25.6 ps). The design plan aims at
-20 to 0 ps (section Channel ports), and this target is still open. Sign-off's
port skew check, within 50 ps of ``M``, passes (36.9 ps at SS in release-1.2),
and the timing models carry the real arrivals, so your timing sees them.

Hold at the channel ports
-------------------------

Every register of the transaction layers that exchanges data with the block must
meet hold with its clock anywhere in the band of the insertion delay table
(interface specification, section Forwarded clock): 105 to 135 ps at SS and 63
to 83 ps at FF. The band covers both the insertion delay of your tree and its
skew across these registers. For hold, the late end is the worse one for a
register that captures a block output, and the early end for a register that
drives a block input. Time both ends at once by giving the registers' clock pins
the early end as their minimum latency and the late end as their maximum, as in
the example of section Timing models. OpenSTA then launches each hold path at
the minimum and captures it at the maximum, and the reverse for setup.

At the stated insertion delay this leaves a hold margin of the whole tolerance,
15 ps at SS and 10 ps at FF, on every channel path. The capture side is the one
that needs work. The block's earliest outputs change 136.6 ps at SS and 84.2 ps
at FF after ``link_clk_out`` with 1.44 fF on the pin (``io_rx_data[104]`` and
``cache_rx_data[219]`` in the early models), barely after the late end of the
band. With the 8 ps of hold uncertainty and the hold time of a
``DFFHQNx1_ASAP7_75t_R`` (13.3 ps at SS, 8.2 ps at FF), the path from such an
output to your register must take about 20 ps at SS and 15 ps at FF. The inputs
hold easily. With the tree at the early end, a register placed next to the pin
holds ``cache_tx_data`` with 97.0 ps at SS and 32.6 ps at FF.

Repair hold on your routed and extracted wires, with the band as above. A repair
on estimated wires is not enough. In check-top on release 1.0's views (section
Checking the integration), hold repaired to 0 ps on estimated wires came out at
-1.4 ps at SS and -1.2 ps at FF with the tree at the late end once the top was
routed, and a second repair on the extracted wires added 8 and 32 buffers to
close it.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer inside the block, so you can release
it without regard to the clock. The minimum lengths are those of the interface
specification (section Resets).

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First transfer after the release
   * - ``link_rst_n``
     - 16 ``link_clk`` cycles (16 ns)
     - transmit ready is 1 from the fourth rising ``link_clk`` edge, and the
       first transfer is sampled at the fifth
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (40 ns)
     - the first ring word accepted is the one sampled at the fourth rising
       ``ring_clk`` edge

A reset of either domain runs as follows:

1. Assert the reset at any time. Every ready output and every receive valid is
   0 as soon as ``link_rst_n`` falls, and ``ring_out_valid`` as soon as
   ``ring_rst_n`` falls, without a clock edge.
2. Hold it low for at least its minimum, with its clock running. The link clock
   comes from the PCS, which the link reset also holds in reset, so these cycles
   count only if the PCS clock runs while its ``rst_n`` is low. The PCS
   description does not state this yet (design plan, section Open items).
3. Release it. Either figure in the last column can be one cycle later because
   of the synchronizer.

Each reset may be applied alone. The interface specification (section Resets)
gives what each one clears and keeps.

The timing models give ``link_rst_n`` and ``ring_rst_n`` no arcs, so your
timing sees neither pin until you constrain it. Constrain both as the block
constrains its own part, from the pin to the synchronizers and the PCS (section
Port budgets):

.. list-table:: Reset constraints at the top
   :header-rows: 1

   * - Reset
     - Maximum delay to the pin (ps)
     - Maximum transition at the pin (ps)
     - Hold
   * - ``link_rst_n``
     - 1000
     - 320
     - none
   * - ``ring_rst_n``
     - 1000
     - 320
     - none

The delay counts from your reset source, the register or port that drives the
reset, to the block's pin, without clock latency. With the block's own 1.0 ns
the assertion then closes the block's ports, and reaches the PCS, within two
link periods of your source. The release passes the block's two-flop
synchronizers, so it has no setup or hold relation to ``link_clk_out`` or
``ring_clk`` and needs no hold check. The block's own timing drives each pin
from a ``BUFx4_ASAP7_75t_L``. With 320 ps at the pin instead, its worst path
from ``link_rst_n`` (to the PCS ``rst_n``) grows from 151.5 to 196.7 ps at SS,
still within its 1.0 ns. In SDC, with the reset at your port ``link_rst_n``:

.. code-block:: tcl

   set_max_delay 1000 -ignore_clock_latency -from [get_ports link_rst_n]
   set_false_path -hold -from [get_ports link_rst_n]

Start the path at your source. The pin has no arc, so OpenSTA ends the path
there as an internal path endpoint, but a constraint given only with ``-to`` on
the pin draws warning STA-1551 (not a valid endpoint). The transition at the pin
is not covered by a path constraint, so read it from the timer
(``get_property [get_pins u_ll/link_rst_n] slew_max_rise`` and ``_fall``).

A reset asserted at the pin takes the ready outputs, the receive valids and
``ring_out_valid`` to 0 without a clock, and the models carry no arc for that
either. Your registers that sample these outputs can therefore see them change
at any time in a reset, so reset them from the same source.

Registers
---------

Firmware reaches the block's registers over the register ring, at the node
number and with the word format that the interface specification gives (section
Register ring). The interface specification defines every field. The register
map is that of release 1.1, which ECO 1 made from release 1.0 by adding two
``STATUS`` bits. Release 1.0's abstract, pins and timing arcs are unchanged by
it. Release 1.2 keeps the map; in it, ``STATUS`` and the counters read their
cleared values once a link reset has lasted 40 ``ring_clk`` cycles, and the
first read after a ring reset is current (interface specification, section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 54

   * - Address
     - Name
     - Access
     - Fields and release
   * - 0x00
     - ``ID``
     - RO
     - block identifier 0x43584C31, release 1.0
   * - 0x01
     - ``LINK_CTRL``
     - RW
     - ``enable``, release 1.0
   * - 0x02
     - ``ARB_WEIGHT``
     - RW
     - ``io`` and ``cachemem`` weights, release 1.0
   * - 0x03
     - ``REPLAY_TIMEOUT``
     - RW
     - replay timer in link cycles, release 1.0
   * - 0x04
     - ``STATUS``
     - RO
     - ``link_up`` and ``run`` (bits 0 and 1) from release 1.0, ``replay``
       and ``window_full`` (bits 2 and 3) from release 1.1
   * - 0x08 to 0x0C
     - ``CNT_CORRECTED``, ``CNT_CRC_FAIL``, ``CNT_NAK_SENT``,
       ``CNT_NAK_RECEIVED``, ``CNT_REPLAY``
     - RO
     - 16-bit saturating counters, release 1.0

Test mode
---------

``test_mode`` is a static select. While it is 1, ``scan_clk`` drives both clock
trees and ``link_clk_out``, the PCS is held in reset, and both reset
synchronizers are bypassed, so ``link_rst_n`` and ``ring_rst_n`` act directly
(interface specification, section Clocks and ports, and section Resets).
``scan_en`` selects the scan input of every scan flip-flop and opens every clock
gate.

The clock muxes at the roots of the trees are AND-OR gates without glitch
protection. Change ``test_mode`` only while the link clock, ``ring_clk`` and
``scan_clk`` are all low, or while both resets are asserted, so that no
register sees a cut clock edge while its state matters. The testbench's ``scan``
run follows this sequence:

1. With both functional clocks low and ``scan_clk`` stopped low, set
   ``test_mode`` to 1.
2. Assert both resets, which now act directly. The port controls fall without a
   clock edge.
3. Set ``scan_en`` to 1 and shift on ``scan_clk`` at up to 100 MHz.
4. To return to func mode, assert both resets, stop ``scan_clk`` low and set
   ``test_mode`` to 0. Then hold and release the resets as in section Resets.

The block has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` with 740 or
741 scan flip-flops each, 11,854 in all (route-6). ASAP7 scan flip-flops have
only an inverted output, so chains 0 to 13 invert the bits that they carry and
chains 14 and 15 do not. Chain 3 passes from the ring clock tree to the link
clock tree through a lockup latch. The scan-shift simulation of the final
netlist passes through all 16 chains with these lengths and parities.

Power
-----

The block takes VDD and VSS on its M9 straps (section Pins). Your grid must
feed every strap of both nets, because the block's drop was computed with each
strap held at the ideal supply.

.. list-table:: Supply current at 0.70 V (release-1.2, workload run, func, TT)
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
     - Basis
   * - standard cells
     - 44.0
     - 62.9
     - workload activity
   * - 8 replay SRAMs
     - 54.8
     - 78.3
     - Liberty at the workload activity, plus 4.0 mW each (estimate)
   * - 10 queue SRAMs
     - 80.5
     - 115.0
     - Liberty at the workload activity, plus 2.5 mW each (estimate)
   * - PCS
     - 63.2
     - 90.3
     - 90 mA at 0.70 V (estimate), plus the switching of its outputs
   * - total
     - 242.5
     - 346.4
     -

The macros' rows are those of route-6 and release 1.1 too; the standard cells
drew 50.7 mW (72.4 mA) there.

The same current flows in on VDD and out on VSS. The limit on the static drop
is 2% of 0.70 V (14 mV) on each rail, from the supply to every cell and to the
PCS pins. The block's drop is measured from its M9 pins, and the drop of your
grid to those pins adds to it, so your grid may use only the rest.

.. list-table:: Static drop (release-1.2, the same as route-6 to 0.01 mV)
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Worst point
     - At the PCS pins (``make layout-metrics``)
     - Left to your grid
   * - VDD
     - 1.58% (11.05 mV)
     - ``u_pcs``
     - 11.05 mV
     - 0.42% (2.95 mV)
   * - VSS
     - 1.56% (10.93 mV)
     - ``u_rx.u_cache_queue.g_bank[1].u_sram.u_regfile``
     - 5.71 mV
     - 0.44% (3.07 mV)

PCS macro
---------

The PCS macro ``u_pcs`` (cell ``cxl_pcs``) is part of the block, and its views
come with it in ``views/pcs``.

.. list-table:: PCS views
   :header-rows: 1

   * - File
     - Content
   * - ``cxl_pcs.lef``
     - 120 x 20 um, signal pins on the north face on M4 to M6, supply pins as
       seven VDD and seven VSS straps on M6, obstructions on M1 to M6
   * - ``cxl_pcs_ss.lib``, ``cxl_pcs_tt.lib``, ``cxl_pcs_ff.lib``
     - timing at SS, TT and FF
   * - ``cxl_pcs.v``
     - black-box module for synthesis and simulation

In route-6 the PCS is placed in R0 from x 73.92 to 193.92 um and y 2.304 to
22.304 um of the block. It needs a 5 um placement halo. Inside the block the
halo is kept free, but on the south it reaches 2.696 um beyond the block's
edge, from x 68.92 to 198.92 um, so keep your cells out of that strip.

No signal may pass over the PCS on any layer. Inside the block, the PCS LEF
obstructs M1 to M6, a routing blockage keeps signals off M7, and M7 to M9 above
it carry only supply straps. The abstract obstructs
M1 to M9 over the whole PCS, so a router that honours the abstract keeps your
signals off it. Supply straps of your grid may pass over it.

The PCS draws an estimated 90 mA. In release-1.2, as in route-6, 90.4 mA flows
onto its VDD pins and 90.3 mA from its VSS pins (``make layout-metrics``). Its pin timing is
given in the interface specification (section PCS pins).

Rebuilding the views
--------------------

``make views`` writes the hand-off views from the final database
``build/cxl_ll/6_final.odb`` into ``build/cxl_ll/views``, and ``make gds``
writes the GDS ``build/cxl_ll/6_final.gds``. ``make signoff`` runs both before
the sign-off run. Each stage is stamped by the content of its inputs and runs
again only when one of them changes. For the views these are the final
database, ``flow/views.tcl`` with the scripts that it loads, the mode SDCs, the
SRAM and PCS views and the list of corners. Each corner is written
in an OpenROAD session of its own, because a session with several corners gives
every view the slow corner's clock-to-output.

.. list-table:: Files in ``build/cxl_ll/views``
   :header-rows: 1

   * - File
     - Content
   * - ``cxl_ll.lef``
     - the abstract
   * - ``cxl_ll.v``
     - the final netlist, without tap and filler cells
   * - ``cxl_ll_func.sdc``, ``cxl_ll_shift.sdc``
     - the constraints of each mode as applied
   * - ``cxl_ll_ss.lib``, ``cxl_ll_tt.lib``, ``cxl_ll_ff.lib``
     - the late timing models
   * - ``cxl_ll_ss_early.lib``, ``cxl_ll_tt_early.lib``, ``cxl_ll_ff_early.lib``
     - the early timing models
   * - ``cxl_ll_ss.spef``, ``cxl_ll_tt.spef``, ``cxl_ll_ff.spef``
     - the extracted parasitics of each corner
   * - ``pcs/``
     - the PCS views of section PCS macro
   * - ``views.done``
     - the stamp of a complete set

Checking the integration
------------------------

``make check-top`` does with the views what you will do at the top level. It
reads the kit's technology LEF, the abstract and the timing models as they are
written, and checks the abstract against the pin map above and the kit's grids:
outline, edges, layers, tracks, obstructions on M1 to M7 and the M9 supply
columns. It then builds a small top die around the block, placed unchanged in
R0 at (17.28, 8.64) um, with one flip-flop for each channel and ring data port,
clocked from ``link_clk_out`` or ``ring_clk``, and top ports on the north and
west edges. It lays a grid whose M9 straps run over the block's supply pins,
checks that every supply pin and cell is connected, and routes every signal
globally and in detail on M2 to M7.

Hold is repaired as section Hold at the channel ports asks, with the channel
registers' clock over the band of the insertion delay table. A first repair at
SS and FF runs on estimated wires before the route. After the route the top is
extracted, and hold is repaired again on the extracted wires, first at SS and
then at FF, each time with 1 ps in hand. The nets that a repair touches lose
their wires and are routed again, and the top is extracted once more.

The ports are then timed at SS and FF in a session each, with the tree at its
stated insertion delay and at each end of its tolerance. ``ring_clk`` runs
propagated from the block's pin, so that the models see the delay and
transition of the top's clock net there. The resets carry the constraints of
section Resets, driven at the top ports by a ``BUFx4_ASAP7_75t_L``. The check
fails on a pin off its edge, layer or track, an outline off the grid, a gap in
the obstructions, a missing arc, a routing violation, an unconnected supply, a
negative slack at either end of the tolerance, an unconstrained reset or a reset
transition above its limit. ``make check-top-bad`` shows it failing on an
abstract with one pin moved off the north edge and a hole in the M3
obstruction. ``make check-top-tree-bad`` times the routed top of ``make
check-top`` again against a tolerance of 40 ps at SS, and channel hold fails at
the late end (-21.2 ps at 160 ps in the run below). ``make check-top-reset-bad``
times it against reset bounds of 1 ps and 5 ps, and both resets fail at SS and
FF.

.. list-table:: check-top on release 1.0's views
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Hold buffers on estimated wires
     - 61
     - 146
   * - Worst hold on the extracted wires before their repair
     - -1.4 ps
     - -1.2 ps
   * - Hold buffers on the extracted wires
     - 8
     - 32
   * - Channel setup, tree early / stated / late
     - +367.1 / +352.1 / +337.1 ps
     - +619.9 / +609.9 / +599.9 ps
   * - Channel hold, tree early / stated / late
     - +33.8 / +18.8 / +3.8 ps
     - +21.1 / +11.1 / +1.1 ps
   * - Ring setup, worst slack
     - +4473.4 ps
     - +4728.3 ps
   * - Ring hold, worst slack
     - +55.2 ps
     - +4.6 ps
   * - ``link_rst_n``, delay and transition at the pin
     - 3.9 ps, 15.4 ps
     - 2.2 ps, 8.0 ps
   * - ``ring_rst_n``, delay and transition at the pin
     - 5.3 ps, 17.1 ps
     - 2.9 ps, 9.1 ps

The tree ends are 105 and 135 ps at SS and 63 and 83 ps at FF. The run used
the views that release 1.0's own code writes, whose input constraints are
scalars. The later views, with the tables of section Timing models, give the
same channel hold figures and a channel setup of +340.4 ps at SS and +604.5 ps
at FF with the tree at its stated delay. Routing gave no overflow and no violation, and no wire entered the block
except at its pins.
In release 1.1's run, ``make check-top`` ran on the later views of both
release 1.0 and ECO 1. Both gave the same figures: 61 and 151 hold buffers on
estimated wires at SS and FF, -1.4 and -1.2 ps on the extracted wires before
their repair, 8 and 32 buffers after it, channel hold +33.8 / +18.8 / +3.8 ps
at SS and +21.1 / +11.1 / +1.1 ps at FF with the tree early, stated and late,
ring hold +60.6 and +6.9 ps, and the resets of the table above. Ring setup is
+4469.1 / +4727.9 ps on release 1.0's views and +4458.6 / +4720.8 ps on ECO
1's, whose ring node reads two more bits. This is what the top must give:
hold repaired on its routed, extracted wires with the tree anywhere in the
band of section Hold at the channel ports.

In release-1.2's run, ``make check-top`` on that release's views gave 0 and
144 hold buffers on estimated wires at SS and FF, +39.7 and -1.2 ps on the
extracted wires before their repair, 0 and 31 buffers after it, channel hold
+72.9 / +57.9 / +42.9 ps at SS and +21.0 / +11.0 / +1.0 ps at FF with the tree
early, stated and late, channel setup +280.8 / +265.8 / +250.8 ps at SS and
+575.9 / +565.9 / +555.9 ps at FF, ring setup +4199.4 / +4618.4 ps, ring hold
+67.1 / +8.8 ps, and the resets within 5.2 ps and 17.0 ps at SS. ``make
check-top-flat`` on that top gave flat minus model from -1.8 ps (ring hold at
SS) to +8.8 ps (channel setup at FF).

The worst channel hold lies on a capture register at every tree delay
(``reg_io_rx_data_9`` at SS, the hold buffer of ``io_rx_data[43]`` at FF). The
run takes about 12 minutes with 4 threads: 5.5 minutes for the placement, the
repairs on estimated wires and the route, 6.5 minutes for the two repairs on
the extracted wires, whose detailed routes pass over the whole top, and half a
minute for the timing.

Estimates
---------

These figures rest on estimates and will move when the views behind them are
confirmed:

- The SRAMs have a typical timing view only. Their delays are derated by 10% at
  every corner, so every timing figure that passes through an SRAM is an
  estimate, and their power adds 4.0 mW (replay) and 2.5 mW (queue) estimated
  per macro to what Liberty gives.
- The TT and FF figures of the PCS views are not confirmed by the SerDes team.
  Their receive outputs change up to 300 ps (TT) and 260 ps (FF) after the
  ``link_clk`` pin rises, assumed from the SS figure.
- The PCS current of 90 mA is an estimate, and with it the drop at the PCS pins.
- The power comes from a simulation without cell delays, so glitch power is left
  out of the power and of the drop.
