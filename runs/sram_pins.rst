SRAM pins on the final layout
=============================

The final database of run 9 (revision ``c816f69``) was read for two
findings of the design review: the length of the sample buffers'
read-address nets (R7) and the clock pins of the port-0-only macros (R8).

Read address
------------

The half-perimeter of each ``addr1`` net, from the driving register to the
macro pin, is:

=================  ====  =========  ==========
macro              pins  mean       worst
=================  ====  =========  ==========
``sbuf0``          9     134.9 um   232.9 um
``sbuf1``          9     191.9 um   330.8 um
=================  ====  =========  ==========

The plan's case was 330 to 470 um with band-side drivers. The mean is about
half of that or less, but the worst net of ``sbuf1`` still reaches the low end
of the range. On run 4 the figures were 191.5 and 208.1 um mean, 328.6 and
328.0 um worst. The drivers of the longest nets were
not traced. The sign-off electrical
check passes on every pin of these nets and the read path has setup slack, so
the placement was left as it is, and the finding stays partly met.

Port-1 clocks
-------------

``clk1`` of ``prev``, ``prof1a``, ``prof1b``, ``prof2a`` and ``prof2b`` is tied
low by the SRAM wrapper and sits on a tie net, not on the clock tree. The
core clock tree reaches nine SRAM clock pins: ``clk0`` of all seven macros and
``clk1`` of ``sbuf0`` and ``sbuf1``. The constraint check lists the five tied
pins as unclocked, which the check allows by name.

The figures come from a project script that reads ``build/srch/final/srch.odb``
and sums the pin boxes of each net. It is not part of the flow.
