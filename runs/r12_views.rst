r12: hand-off views of the integrity revision
=============================================

``make views VIEW_NAME=winkle_dl_integrity VIEW_WORK=build/flow/integrity
VIEW_VARIANT=integrity VIEW_CONFIG=flow/config_integrity.mk
VIEW_SIGNOFF=build/signoff/winkle_dl_integrity_final`` on the signed-off
integrity database of r12, 4 threads, as for the base in run r08
(runs/r08_views.rst): the GDS, the abstract LEF, the routed netlist and the
pin order from a session with no corner, a Liberty model for SS, TT and FF
each from a session of its own, the sign-off SPEF, the constraints by mode,
and the model timed against the block at each corner. No ``STA-1648`` was
logged, so the SPEF matched the netlist. The LEF is byte-equal to the
base's, and the pin order file is equal to the base's
(``make views-pins-equal``).

Model against block
-------------------

Figures in ps, the worst over each interface's ports (axi includes
``irq_``), from ``compare/table.txt``. The last column is the block's own
slack with the budgets counted from the mean clock arrival, as sign-off
counts them.

::

    corner if   figure                 model port                  model ps block port                  block ps    diff   sign-off
    SS  pa   input setup            pa_rx_symbols[46]              583.3 pa_rx_symbols[46]              559.5    23.7      244.5
    SS  pa   input hold             pa_rx_symbols[20]             -201.6 pa_rx_symbols[20]             -223.6    22.0       50.0
    SS  pa   output setup           pa_tx_symbols[85]               45.4 pa_tx_symbols[85]               48.0    -2.6      363.0
    SS  pa   clock to output, max   pa_tx_symbols[85]              506.8 pa_tx_symbols[85]              504.2     2.6      504.2
    SS  pa   output hold            pa_tx_symbols[125]             382.5 pa_tx_symbols[125]             355.9    26.6       82.3
    SS  pa   clock to output, min   pa_tx_symbols[125]             390.5 pa_tx_symbols[125]             363.9    26.6      363.9
    SS  nl   input setup            nl_rx_ready                    439.4 nl_rx_ready                    424.5    14.9      109.5
    SS  nl   input hold             nl_tx_sof                     -215.2 nl_tx_sof                     -235.8    20.6       37.8
    SS  nl   output setup           nl_tx_ready                   -119.6 nl_tx_ready                   -117.1    -2.5      197.9
    SS  nl   clock to output, max   nl_tx_ready                    621.8 nl_tx_ready                    619.4     2.5      619.4
    SS  nl   output hold            nl_rx_data[79]                 391.0 nl_rx_data[47]                 361.6    29.3       88.0
    SS  nl   clock to output, min   nl_rx_data[79]                 399.0 nl_rx_data[47]                 369.6    29.3      369.6
    SS  axi  input setup            axi_rready                    1033.0 axi_rready                    1010.6    22.4      665.6
    SS  axi  input hold             axi_arvalid                   -233.5 axi_arvalid                   -257.4    23.9       46.6
    SS  axi  output setup           axi_rdata[14]                  359.1 axi_rdata[14]                  374.2   -15.1      719.1
    SS  axi  clock to output, max   axi_rdata[14]                  565.3 axi_rdata[14]                  550.3    15.1      550.3
    SS  axi  output hold            axi_rdata[23]                  430.2 axi_rdata[23]                  404.6    25.7      100.6
    SS  axi  clock to output, min   axi_rdata[23]                  438.2 axi_rdata[23]                  412.6    25.7      412.6
    SS  pt   input setup            pt_in_data[88]                 397.7 pt_in_data[88]                 386.2    11.5      223.1
    SS  pt   input hold             pt_in_side[25]                 -59.1 pt_in_side[25]                 -74.0    14.9       65.6
    SS  pt   output setup           pt_out_data[255]                68.8 pt_out_data[255]                83.5   -14.7      246.6
    SS  pt   clock to output, max   pt_out_data[255]               381.2 pt_out_data[255]               366.5    14.7      366.5
    SS  pt   output hold            pt_out_data[97]                242.0 pt_out_data[97]                219.6    22.4       80.0
    SS  pt   clock to output, min   pt_out_data[97]                250.0 pt_out_data[97]                227.6    22.4      227.6
    corner if   figure                 model port                  model ps block port                  block ps    diff   sign-off
    TT  pa   input setup            pa_rx_symbols[46]              608.4 pa_rx_symbols[46]              591.5    16.9      350.2
    TT  pa   input hold             pa_rx_symbols[2]              -166.2 pa_rx_symbols[2]              -182.6    16.4       27.3
    TT  pa   output setup           pa_tx_symbols[85]              183.6 pa_tx_symbols[85]              185.3    -1.7      426.6
    TT  pa   clock to output, max   pa_tx_symbols[85]              368.6 pa_tx_symbols[85]              366.9     1.7      366.9
    TT  pa   output hold            pa_tx_symbols[125]             284.6 pa_tx_symbols[125]             265.8    18.8       55.9
    TT  pa   clock to output, min   pa_tx_symbols[125]             292.6 pa_tx_symbols[125]             273.8    18.8      273.8
    TT  nl   input setup            nl_rx_ready                    478.9 nl_tx_sof                      463.1    15.8      221.8
    TT  nl   input hold             nl_tx_data[106]               -164.4 nl_tx_data[4]                 -181.1    16.8       28.8
    TT  nl   output setup           nl_tx_ready                     44.7 nl_tx_ready                     46.5    -1.7      287.7
    TT  nl   clock to output, max   nl_tx_ready                    457.5 nl_tx_ready                    455.8     1.7      455.8
    TT  nl   output hold            nl_rx_data[79]                 288.0 nl_rx_data[47]                 268.2    19.8       58.2
    TT  nl   clock to output, min   nl_rx_data[79]                 296.0 nl_rx_data[47]                 276.2    19.8      276.2
    TT  axi  input setup            axi_rready                    1030.9 axi_rready                    1014.8    16.1      753.3
    TT  axi  input hold             axi_arvalid                   -187.8 axi_arvalid                   -205.5    17.7       25.5
    TT  axi  output setup           axi_rdata[29]                  515.7 axi_rdata[29]                  525.4    -9.7      786.9
    TT  axi  clock to output, max   axi_rdata[29]                  408.8 axi_rdata[29]                  399.1     9.7      399.1
    TT  axi  output hold            axi_rdata[23]                  317.1 axi_rdata[23]                  299.4    17.7       68.4
    TT  axi  clock to output, min   axi_rdata[23]                  325.1 axi_rdata[23]                  307.4    17.7      307.4
    TT  pt   input setup            pt_in_data[88]                 438.1 pt_in_data[88]                 429.7     8.4      296.0
    TT  pt   input hold             pt_in_side[25]                 -65.1 pt_in_side[25]                 -76.5    11.4       38.1
    TT  pt   output setup           pt_out_data[255]               171.2 pt_out_data[255]               180.8    -9.6      314.5
    TT  pt   clock to output, max   pt_out_data[255]               278.8 pt_out_data[255]               269.2     9.6      269.2
    TT  pt   output hold            pt_out_data[100]               183.0 pt_out_data[100]               166.7    16.3       52.0
    TT  pt   clock to output, min   pt_out_data[100]               191.0 pt_out_data[100]               174.7    16.3      174.7
    corner if   figure                 model port                  model ps block port                  block ps    diff   sign-off
    FF  pa   input setup            pa_rx_symbols[46]              617.7 pa_rx_symbols[46]              604.6    13.1      405.4
    FF  pa   input hold             pa_rx_symbols[2]              -147.0 pa_rx_symbols[2]              -160.6    13.6       13.4
    FF  pa   output setup           pa_tx_symbols[85]              262.4 pa_tx_symbols[85]              263.6    -1.3      462.9
    FF  pa   clock to output, max   pa_tx_symbols[85]              289.9 pa_tx_symbols[85]              288.6     1.3      288.6
    FF  pa   output hold            pa_tx_symbols[125]             227.6 pa_tx_symbols[125]             213.3    14.3       39.3
    FF  pa   clock to output, min   pa_tx_symbols[125]             235.6 pa_tx_symbols[125]             221.3    14.3      221.3
    FF  nl   input setup            nl_rx_ready                    495.3 nl_tx_sof                      482.7    12.6      283.4
    FF  nl   input hold             nl_tx_data[4]                 -146.4 nl_tx_data[4]                 -161.0    14.6       12.9
    FF  nl   output setup           nl_tx_ready                    139.0 nl_tx_ready                    140.3    -1.3      339.6
    FF  nl   clock to output, max   nl_tx_ready                    363.2 nl_tx_ready                    361.9     1.3      361.9
    FF  nl   output hold            nl_rx_data[79]                 229.0 nl_rx_data[47]                 213.7    15.3       39.7
    FF  nl   clock to output, min   nl_rx_data[79]                 237.0 nl_rx_data[47]                 221.7    15.3      221.7
    FF  axi  input setup            axi_rready                    1027.2 axi_rready                    1014.6    12.6      799.8
    FF  axi  input hold             axi_arvalid                   -163.4 axi_arvalid                   -178.0    14.5       12.2
    FF  axi  output setup           axi_rdata[29]                  604.6 axi_rdata[29]                  611.5    -6.9      826.2
    FF  axi  clock to output, max   axi_rdata[29]                  319.8 axi_rdata[29]                  313.0     6.9      313.0
    FF  axi  output hold            axi_rdata[23]                  252.3 axi_rdata[23]                  239.0    13.4       48.8
    FF  axi  clock to output, min   axi_rdata[23]                  260.3 axi_rdata[23]                  247.0    13.4      247.0
    FF  pt   input setup            pt_in_data[88]                 457.3 pt_in_data[88]                 450.6     6.6      333.8
    FF  pt   input hold             pt_in_data[254]                -69.3 pt_in_data[254]                -79.7    10.4       20.2
    FF  pt   output setup           pt_out_data[255]               229.2 pt_out_data[255]               236.0    -6.8      352.8
    FF  pt   clock to output, max   pt_out_data[255]               220.8 pt_out_data[255]               214.0     6.8      214.0
    FF  pt   output hold            pt_out_data[100]               148.2 pt_out_data[100]               135.4    12.8       35.5
    FF  pt   clock to output, min   pt_out_data[100]               156.2 pt_out_data[100]               143.4    12.8      143.4

As in the base, the model is optimistic on hold by 10 to 30 ps and on
clock-to-output minimum by the same, since it takes the clock pin's arrival
from the mean of the registers and not from each register's own leaf. The
block's own figures in the last column are what sign-off passed. The
boundary hold at FF is 12.9 ps at ``nl_tx_data[4]`` and 12.2 ps at
``axi_arvalid``, with the BUFx2 driver of the constraints.
