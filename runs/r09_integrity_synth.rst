r09: cell count of the synthesized integrity netlist
====================================================

``make integrity-synth`` at 1967351 (RTL patch of 796b787), in
``build/flow/integrity``, and ``make synth`` for the base at the same
commit in ``build/flow/base``. Both use the base's synthesis settings:
flow/config_integrity.mk includes flow/config.mk and changes only the
source list. Counts are the flow's synthesis report (``synth_stat.txt``),
all standard cells and the 16 macros.

=============================  ==========  ==========  ==============
figure                         base        integrity   change
=============================  ==========  ==========  ==============
cells                          60,671      71,651      +10,980 (+18.1%)
flops                          10,903      11,898      +995
cell area, um²                 12,495.6    13,943.4    +1,447.8 (+11.6%)
share of the frozen core       43.5%       48.5%
=============================  ==========  ==========  ==============

The frozen core is 28,742.4 um² (run r08). The sign-off tool counts the
base as 60,655 cells (run r08); its count of the integrity netlist comes
with the integrity sign-off run.

Against the requirements
------------------------

The requirements expect about 8% more logic, about 52,000 cells, from a
base of 48,000. With the measured base, 8% would be about 65,500 cells.
The integrity netlist is 18.1% larger in cells, though only 11.6% in
area, since most of the new cells are XOR2 and small multiplexer cells.
The requirements' utilization of near 48% is met (48.5%). The logic was
neither padded nor cut; the specification (Integrity revision, Size)
carries the measured figure as the planned size.

Growth by unit
--------------

Units are summed over their instances; only units that changed are listed.

===========================  ======  =========  =======
unit                         base    integrity  change
===========================  ======  =========  =======
``dl_integrity_table``       0       4,940      +4,940
``dl_integrity_crc``         0       3,249      +3,249
``dl_integrity_rx``          0       1,450      +1,450
``dl_integrity_check``       0       562        +562
``dl_tx_output``             1,043   1,308      +265
``dl_integrity_squash``      0       172        +172
``dl_integrity_write``       0       96         +96
``dl_clock_gate``            294     386        +92
``dl_ack_credit``            3,896   3,977      +81
``dl_rx_packer``             6,275   6,354      +79
``dl_integrity_mark``        0       77         +77
``dl_integrity_halt``        0       39         +39
``dl_regs``                  1,353   1,389      +36
``dl_rx_buffer``             4,255   4,286      +31
``dl_tx_framer``             1,884   1,914      +30
``dl_rx_deliver``            2,760   2,780      +20
===========================  ======  =========  =======

The four CRC tables hold 46 stored CRCs of 16 bits (736 flops), and
their read multiplexers, one per table and read port, make up most of
their 4,940 cells. The seven CRC engines (one shared write engine for
the replay buffers, two two-word write engines for the receive buffers
and four read checkers) take 3,249. The estimate in the specification
(up to about 9,000 cells for the check) holds for the new units
(10,585 cells with ``dl_integrity_rx``); the requirements' 8% does not.
