Approved cells
==============

The block uses an approved subset of ``sky130_fd_sc_hd``. The subset is not
kept as a list in the repository. It is derived from the installed kit by
``scripts/approved_cells.py``, and every netlist of the flow is checked
against it by ``scripts/check_cells.py``.

Rules
-----

A cell of the kit's typical Liberty is removed when it is one of these:

- a cell of drive 0 (for example ``or2_0``)
- a buffer, inverter or clock buffer above drive 8 (``buf_12``, ``clkinv_16``)
- an AOI or OAI gate of five or more inputs (``a221oi``, ``o2111ai``)
- a delay cell other than ``dlygate4sd3_1``, the one four-stage type kept for
  hold repair

Buffers and inverters are told by name and by function, so a one-input cell
whose output is its input or its complement counts as one. The input count
of an AOI or OAI gate comes from Liberty. Cells without a Liberty entry (taps,
fill, decap, diodes) have no logic function and stay approved, because
placement, the power grid and antenna repair need them.

The script stops without writing anything when the kit does not match these
rules: fewer than 300 cells read, no tap or fill cell in the LEF, the kept
delay cell missing, a named AOI or OAI family (``a221oi``, ``o311ai`` and
nine others) absent or not removed, or any of the four rules removing no cell
at all.

Use
---

With the kit installed under ``$PDK_ROOT/sky130A``, run from the repository
root:

.. code-block:: sh

   python3 scripts/approved_cells.py build/srch/kit

``--liberty`` and ``--lef`` name other views of the library (the defaults are
the kit's ``tt_025C_1v80`` Liberty and its cell LEF). The folder receives two
lists, one cell name a line:

====================  ====================================================
file                  use
====================  ====================================================
``approved.txt``      every cell that may appear in a netlist
``dont_use.txt``      the removed cells, given to synthesis, placement,
                      the clock tree and repair as their don't-use list
====================  ====================================================

On the kit installed here it prints:

.. code-block:: text

   removed  30  AOI/OAI with 5 inputs
   removed   1  AOI/OAI with 6 inputs
   removed  12  buffer or inverter above drive 8
   removed  13  delay cell
   removed   7  drive 0
   approved 374, don't-use 63, in build/srch/kit

``make kit`` runs the script whenever it or the kit views change.

Check
-----

``scripts/check_cells.py APPROVED NETLIST...`` reads Verilog netlists or DEF
files and fails when an instance's cell is not on the list, when a file holds
no instance, or when a line cannot be parsed. SRAM macros are allowed by
their own prefix. The Makefile runs it on the synthesized netlist and on the
DEF of every layout stage (``make check_cells``).

The cases in ``tests/cases/cells/`` show it failing:

.. code-block:: text

   $ python3 scripts/check_cells.py build/srch/kit/approved.txt tests/cases/cells/one_bad.v
   tests/cases/cells/one_bad.v: u_strong sky130_fd_sc_hd__buf_12
   FAIL tests/cases/cells/one_bad.v: 1 of 6 cell instances not approved

``bad.v`` holds one cell of each removed kind (four failures), ``empty.v``
no instance, and ``good.v`` passes.
