Cobh-PSI bond diagram
=====================

.. image:: images/psi_chip_bond.png
   :alt: psi_chip in the top view, with the 64 pads by edge and position, their numbers and signals, and pin 1 marked

The drawing shows the die of ``psi_chip`` in the top view. Each pad cell carries its number, its bond pad lies on its outer side, and its signal is written beside the die edge. Pin 1, at the north end of the west edge, is marked by the triangle in the north-west corner. Colours tell signal inputs, 16 mA outputs, core supply and I/O supply pads apart. The numbering, the cells and the bond pad coordinates are given in Cobh-PSI pads.

The drawing is made by ``flow/psi_chip/bond_diagram.py`` from the pad table ``flow/psi_chip/pads.tsv``, with the die area, the pad pitch and the position of the first pad from the chip's flow settings (``DIE_AREA``, ``PAD_PITCH`` and ``FIRST_PAD``). The script takes them from the environment or from its arguments ``--die-area``, ``--pad-pitch`` and ``--first-pad``, and it runs under the Python that carries the KLayout module (``$PYTHON_EXE``). The drawing is made again with the pad list whenever the pad table or the die changes.
