.. ============================================================================
.. register_names.rst  Lane register names through synthesis
.. ============================================================================

=====================================
Lane register names through synthesis
=====================================

1 Finding
=========

The sign-off comparison of the lane's final netlist with its RTL (kvq_lane
row of runs/signoff.csv) paired 8,603 registers by name and left 158 of
the RTL and 230 of the netlist without a partner. The next states that read
them, 1,483 in all, and 12 register-file read inputs could not be shown
equal:

.. code-block:: text

   1483 of 8626 registers' next states differ from the RTL: tile_record[0][36], ...
   158 registers of the RTL have no partner: out_tile[0], issue_item[3], ...
   230 registers of the final netlist have no partner: _77920_, _77921_, ...

The packer passes the same comparison. The equivalence of the synthesized
and final netlists and the gate simulation pass on the lane.

2 Cause
=======

The flow's synthesis steps were run again on the lane's RTL by a copy of
the flow's Yosys script, outside the flow's build. It gave the same 8,615
named flip-flops and the same 204 unnamed ones as the flow's netlist. Three
memory passes restructure registers that slang reads as arrays.

* ``memory_bmux2rom`` turns the quotient tables of the eight scale and four
  reciprocal units into 24 ROMs, and ``memory_dff`` merges each table's
  address register (``maximum_q[6:0]``, 84 bits) into the ROM's read port.
  ``memory_map`` then builds a data register on private wires, which keep
  no name. These are 200 of the unnamed flip-flops. One of them,
  ``_77920_``, is fed from ``u_drain.operand[30..36]`` and feeds only
  ``reciprocal[0]`` of reciprocal unit 2.
* ``opt_mem`` drops the constant bit lanes 21 to 23, 30, 31 and 39 of
  ``tile_record``, and ``memory_map`` numbers the remaining 38 bits from 0,
  so RTL bit 42 becomes netlist bit 36. Two read ports also take the
  ``out_tile`` address register.
* ``opt_mem_widen`` packs both words of ``u_output.header_item`` into one.

.. code-block:: text

   kvq_lane.tile_record: removing const-0 lane 21
   Checking read port address `$auto$memory_bmux2rom.cc:63:execute$9974'[0] in module `\kvq_lane': merged address FF to cell.

The other unpaired registers are copies merged by ``opt_merge`` (16
``int4_q`` copies, ``read_base``, ``merge_address[4]`` and ``tree_slot``)
and 13 registers that the netlist names after the submodule's port
(``u_output.out_tile``, ``u_output.issue_item``). Fourteen bits with the
same name on both sides (``send_item``, ``header_valid``,
``u_drain.allocate``) stay unpaired for a reason that was not found.

3 Fix
=====

The lane maps its register arrays to flip-flops before synthesis
(flow/kvq_lane/synth_arrays.tcl, a canonicalize hook) and synthesizes with
``-nordff``, so no register is merged into a memory port. In the same Yosys
reproduction, every flip-flop then carries an RTL name:

.. table:: Lane synthesis with and without the fix (Yosys reproduction)

   ============================== ======== =========
   Figure                         Before   After
   ============================== ======== =========
   Unnamed flip-flops             204      0
   Names that the RTL lacks       21       0
   Of the 158, found by name      14       124
   Flip-flops                     8,819    8,699
   Cells                          43,951   43,371
   Cell area (um2)                9,041.7  8,968.0
   ============================== ======== =========

The remaining 34 are merged copies and submodule names, kinds that the
comparison is documented to handle.

4 Result on the rebuilt lane
============================

The rebuilt lane (synthesized with the fix, flow at commit ``305e9b3``) was
compared with its RTL by the sign-off rtl check on the database after the
clock tree (4_cts.odb), since the routed database did not yet exist. All six
items passed in 135 s, against a failure after 1,592 s in the first pass::

    PASS  rtl          6 of 6 items passed, 135 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1]

No register was left without a partner. The check on the final database
runs with the lane's whole sign-off.
