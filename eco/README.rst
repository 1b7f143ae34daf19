ECO 1: register decode
======================

The released register file decodes only ``ahb_haddr[5:2]``, so its map
repeats every 64 bytes across the block's 4 KB window and a stray write
anywhere in the window can raise ``CTRL.commit`` or clear
``STATUS.format_error``. ECO 1 decodes ``ahb_haddr[11:6]`` as well. An
access with any of those bits set reads 0 and ignores writes, with an OKAY
response and no wait state, as the unmapped offsets 0x20 to 0x3F already
do. The ports and the rest of the design stay as they are.

The frozen sources are not edited, because make rebuilds the released
database from them. The change is kept in ``eco1.patch`` instead:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/top/bcjr_regfile.v``
     - An address phase with ``ahb_haddr[11:6]`` not zero sets
       ``data_index[3]``, which lands it on the unmapped offsets 0x20 to
       0x3C. Only the input logic of that one flop on ``clk_fabric``
       changes.
   * - ``tb/bcjr_tb.sv``
     - New test ``ahb_alias``. The ``ahb`` test now expects offsets from
       0x40 up to be unmapped, and ``+test=`` takes a chain of tests
       separated by commas.
   * - ``designs/bcjr_top.json``, ``designs/bcjr_part.json``
     - The ``ahb`` run becomes ``+test=ahb,ahb_alias``. A bench may have
       twelve runs at most, and it already had twelve.
   * - ``doc/interface.rst``
     - Section Registers.
   * - ``signoff/bcjr_top.toml``
     - The unread-input allowance for ``ahb_haddr[6]`` to ``ahb_haddr[11]``
       is removed.

``ahb_alias`` sets ``STATUS.format_error`` with a misplaced tag, writes a
second set to ``SCALE`` and the taps without committing it, and then writes
``CTRL`` and ``STATUS`` at offsets above 0x3F (0x040, 0x400, 0x404, 0xFC0
and others, in bytes, halfwords and words). Each write is followed at once
by a read of ``STATUS``, which must show no pending commit and the error
flag still set. Every offset of four 64-byte blocks above the map must
read 0, and writes there must leave the registers as they were. The next
frame must still match the set that the core held, and a commit and a
clear at offsets 0x000 and 0x005 must work as before. Every transfer must
end with OKAY in one cycle.

Building the copy
-----------------

``make eco-source`` copies the committed sources (``rtl``, ``tb``,
``tests``, ``model``, ``designs``, ``constraints``, ``signoff``, ``flow``,
``doc``, ``eco`` and the Makefile) to ``build/eco1/src`` and applies the
patch there with ``patch -p1 --fuzz=0``. The copy is made again from
scratch whenever the content of an input changes, and the target fails if
any hunk does not apply exactly. The testbench is checked from inside the
copy::

    make eco-source
    cd build/eco1/src
    signoff run signoff/bcjr_top.toml --only lock,design,bench -j 4

Note that the lock check finds no locked folder beside the copy and reads
N/A there. The copy's limits files are the repository's own, which the
patch does not touch.
