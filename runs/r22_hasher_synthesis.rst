r22: the hasher mapped on its own, so that the respin's equivalence closes
==========================================================================

The respin's equivalence check compares its netlist with a synthesis of
the patched RTL. On r18's dry run it left 29 of the hasher's CRC
registers (``u_hasher.term[*]``) undecided, although neither late change
touches the hasher. The flow synthesized the whole block flat, and ``abc``
maps all of it in one call, so a change anywhere in the RTL changes how
the CRC network is mapped, and the proof can't match two differently
built XOR networks of that width.

``flow/synth.tcl`` now keeps the hasher's module (``rc_hasher``, which
elaboration names ``rc_hasher$rustaq_rc.u_hasher``) as a module of its
own up to and including ``abc``, and flattens it after that. Its SRAM
wrappers are still flattened into it first. The script stops if the
module name matches nothing, since ``setattr`` only warns. The register
names keep their RTL part. Only the suffix of the hasher's reset
flip-flops changes (``$_SDFF_PN0_`` to ``$_SDFF_PP0_``), since their
reset is now the hasher's own ``reset`` port, and the one flow script
that reads register names strips that suffix.

Check
-----

Both revisions were synthesized with the old and the new script (``make
synth`` and ``make respin-synth``, 4 min 11 s, 0.6 GB each). Each base
netlist was linked into a database of its own (``read_verilog``,
``link_design``, ``write_db``, no placement), and a scratch sign-off
configuration, the respin's with ``files.odb`` on that database and
without its ``[frozen]`` table, ran ``--only equiv -j 2`` with the
patched synthesis as ``files.synth``. The base against the patched RTL
must differ in exactly the registers of the two changes, and every other
register must be proved.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Base cell area (um2)
     - Respin cell area (um2)
     - Registers that differ
     - Undecided
     - Time
   * - Flat (351ccff)
     - 16,885.5
     - 16,835.1
     - 22
     - 32, all of ``u_hasher.term[0:31]``
     - 174 s
   * - Hasher on its own (this commit)
     - 16,830.8
     - 16,786.8
     - 22
     - 0
     - 197 s

The 22 that differ are ``u_mode.decision_estimate``, ``decision_mode``
and ``decision_qp`` (change 1) and ``u_ring.u_node.ring_out_data[1]``
(change 2, unmatched), and ``u_ring.u_registers.overshoot_flag`` is the
one register without a partner in the base. That is what the two changes
should give. In the respin's own check the base netlist is replaced by
the respin's layout, where these registers must then be proved.

Both netlists keep 16,796 flip-flops, 188 clock gates, six SRAMs and
three register files. The base's cell area is 0.3% smaller.

Not run
-------

The new synthesis has not been placed, routed or timed, and the respin's
own equivalence (its routed netlist against the patched synthesis) needs
a base built with it. Run r21 was started before this change and
synthesizes the block flat, so a respin on r21's layout would still meet
the 29 undecided registers.
