Integrating Rustaq-RC
=====================

Rustaq-RC is one hard block, ``rustaq_rc``. This note lists what the chip
around it must provide. The ports and registers themselves are in the
interface document.

Hand-off views
--------------

``make views`` collects the views of the base revision in
``build/rustaq_rc/views/base``, and ``make views FLOW_VARIANT=respin``
those of the metal-only respin in ``build/rustaq_rc/views/respin``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout; the SRAM macros are abstracts, to be merged with their own GDS
   * - ``rustaq_rc.lef``
     - abstract, with the M9 supply straps as pins
   * - ``rustaq_rc_slow.lib``, ``rustaq_rc_fast.lib``
     - timing models at SS and FF, each written in a session of its own
   * - ``6_final.v``
     - netlist without fill and tap cells
   * - ``rustaq_rc_slow.spef``, ``rustaq_rc_fast.spef``
     - parasitics extracted from the routed layout with the cut resistances
       of the extraction rules (the final report's own SPEF reads the vias
       at almost no resistance); ASAP7 has one set of rules, so both files
       hold the same extraction
   * - ``rustaq_rc_func_slow.sdc``, ``rustaq_rc_func_fast.sdc``,
       ``rustaq_rc_shift_slow.sdc``, ``rustaq_rc_shift_fast.sdc``
     - constraints of the functional and scan shift modes at SS and FF,
       each standing alone (see Constraint views)
   * - ``spare_map.csv``
     - every spare cell with its group, place, clock and whether it is used;
       the respin's map adds, for each spare, its state in the respin, its
       input nets, the net that its output drives and that net's loads

The timing models include the clock tree's insertion delay and no source
latency. They are written from the functional constraints without their
driving cells, so that no arc counts a driver that the chip provides, and
with ``test_mode`` and ``scan_en`` held at 0 as in the functional mode.

The respin differs from the base only on V1 and above. ``make
layout-xor`` compares the two GDS files layer by layer and fails on any
difference on M1, V0 or a device layer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the chip drives
   * - ``clk``
     - 1.05 GHz, from the north edge near the middle of the block
   * - ``ring_clk``
     - 125 MHz, asynchronous to ``clk``, from the north edge
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, active low, each released at any time; each is
       synchronized inside in its own domain
   * - both clocks in scan shift
     - one 100 MHz shift clock into both ports

The ``ring_clk`` root carries a delay line that brings the ring
registers' mean clock arrival level with ``clk``'s, because both ports
take one shift clock in scan shift. A neighbouring ring node with a
shallow tree must be balanced to this, or get hold delay on its link; the
timing models carry the figure for each corner. ``rst_n`` must stay low
for at least two ``clk`` cycles.

The mean clock arrival at the registers, from the port, in sign-off's
timing of run r24's final layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 490 ps
     - 361 ps
     - 288 ps
   * - ``ring_clk``
     - 522 ps
     - 385 ps
     - 306 ps

A reset of one domain leaves the other running, and the block holds its
stream readies low until its own logic is out of reset and configured, so
the chip needs no reset sequencing between the two domains.

Port timing
-----------

The block's budgets are external delays counted from the mean clock
arrival at its port registers. The chip's side of each path must fit in
the rest of the period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - External delay in the block's SDC
   * - pixels (``pix_*``)
     - west
     - 380 ps
   * - previous rows (``prev_*``)
     - west
     - 430 ps
   * - decisions (``dec_*``)
     - east
     - 430 ps
   * - write-back (``wb_*``)
     - east
     - 520 ps
   * - bits feedback (``bits_*``)
     - east
     - 480 ps
   * - ring (``ring_in_*``, ``ring_out_*``)
     - north
     - 3.6 ns on ``ring_clk``
   * - every port in scan shift
     - 
     - 4.0 ns of the 10 ns shift period

``dec_ready`` and ``wb_ready`` drive the load enables of the output
registers directly, through one level of logic, so they must arrive as
early as the budgets say.

Constraint views
----------------

Each SDC view holds one mode at one corner and reads on its own in any
SDC reader, with the netlist and the Liberty of its corner. It sources no
file, calls no procedure of the flow or of sign-off and reads no
environment variable. Clocks, case analysis, drivers and loads,
uncertainties, derates and exceptions are those of the mode's
constraints. ``make views`` writes the views from the final layout and
its extraction, one session for each mode and corner, and then reads each
one alone in OpenSTA, which must give no error or warning. It stops
before writing any view if the extraction leaves a loaded net of the
final database without parasitics.

The port delays are plain numbers on ``clk`` or ``ring_clk``. They count
from the clock edge at the block's clock port, ahead of the driving cell
that the view sets there. The block's own constraints count each budget
from one reference register near the mean clock arrival at its
registers, and OpenSTA takes that register's late arrival for a ``-max``
delay and its early arrival for a ``-min`` delay, on inputs and outputs
alike. The views hold the same arrivals: an input delay is the budget
plus the arrival and an output delay the budget less it. Each view names
its reference registers and their arrivals in a comment. On the
detailed route of 3610bfe, for example, ``clk``'s register was clocked
at 523.9 ps late and 457.0 ps early at SS, so the decision outputs got
-93.9 ps for ``-max`` and -457.0 ps for ``-min``. The views set the
clocks propagated, and their numbers hold only with the block's own
clock tree, that is with the netlist and SPEF of the same revision.

In scan shift ``test_mode`` and ``scan_en`` are held at 1, and OpenSTA
passes no clock through a clock gate whose test enable is held at 1, so
it clocks only the registers outside the clock gates there. The
clock tree's delays do not depend on case analysis, so the reference
registers and their arrivals are measured with the test controls free in
both modes. The ``shift`` views therefore count from the same registers
and arrivals as the ``func`` views of their corner. A timer that reads
the ``shift`` views as OpenSTA does leaves the registers behind the clock
gates untimed, so the chip must time shift with the clock passed
through those gates.

The chip adds the latency of its clock network up to the block's clock
ports, since the views set no source latency, and its own side of each
port path.

Hold across the boundary
------------------------

The block is closed with +10.6 ps of hold slack at FF in both modes (run
r24, worst from the input port ``dec_ready`` to the output unit's
``dec_taken`` register; the next path, inside the block, +16.9 ps). Flat chip timing of
ASAP7 blocks has been seen to read hold inside a block 4 to 6 ps worse
than the block's own timing. The block leaves about that much and no
more, so the chip must time hold through the block flat, with the
block's netlist and SPEF, at FF in both modes, and not from the timing
models alone.

What the host must keep to
--------------------------

- The 360 previous-row words of a block row arrive before that row's first
  block. A late row stops the pixel stream and can break the decision
  latency.
- Bits feedback has no ready. The entropy coder sends at most one beat per
  session and 64-line row of a frame, and at most 16 beats in any 256
  cycles.
- Configuration changes through the ring are exact only while no block is
  in flight. A session is restarted through ``SESSION_RESTART`` only while
  it has no block in flight, and the entropy coder sends no bits beat for
  a session whose restart is pending.
- After a restart or a main reset, a session's first block is a
  frame_first block.
- Slices are whole block rows of one session.

Register ring
-------------

The block answers ring addresses 0x0400 to 0x04FF and passes every other
frame on unchanged, one ``ring_clk`` cycle later. It can stand anywhere in
the chain.

Respin ``rustaq_rc_b``
----------------------

The B stepping keeps the base's ports, pins, timing budgets and clocks.
Two things change for software:

.. list-table::
   :header-rows: 1

   * - Change
     - What the driver sees
   * - Palette tie-break
     - A block whose palette cost equals the best transform cost goes to
       palette when it holds at most two colors, and to transform
       otherwise. The tie bit and ``TIE_COUNT`` still count every tie.
   * - ``STATUS[1]`` (ring address 0x08), overshoot
     - Set when a slice closes over its budget, on the same ``ring_clk``
       edge that counts ``OVERSHOOT_COUNT``. Cleared by writing one, and a
       set wins over a clear in the same cycle. The ring reset clears it,
       the main reset leaves it. On the base the bit reads 0.

``ID`` reads 0x52430001 on both steppings, so a driver tells them apart
only by this behaviour. In sign-off of run r24 the respin's worst setup
slack is the base's (+9.1 ps at SS) and its worst hold slack +10.3 ps at
FF (base +10.6 ps). Its sign-off is open on one item only, a count of
new V1 cuts as changes of M1, while the layout XOR finds M1 and every
device layer identical to the base's.

Power
-----

The supplies are VDD and VSS, reached on the M9 straps. The block's own
static drop is judged with the supply fed at bump sites on those straps
at a 40 um pitch per rail, in a staggered array with the VSS bumps half
a pitch off the VDD ones both ways. Each bump is taken as a 16 um square
pad that feeds every strap of its rail under it, so the chip's bump pads
must be at least that wide over the block. The chip's grid drop adds to
the block's, so the IR-drop limit is shared between the two levels. The nine SRAMs count
1.5 mW for each single-port and 2.5 mW for each two-port macro.

Test
----

``test_mode`` forces every unit clock gate on. The 16 scan chains run from
``scan_in[i]`` to ``scan_out[i]`` and are balanced within 5%; a chain that
crosses between the clock domains goes through a lockup latch. The scan
ports are on the north edge.
