Cobh-PSI pads
=============

The die of ``psi_chip`` is 2,490 by 2,490 um and carries 64 pads, 16 on each edge. Each pad is an 80 by 180 um cell of the kit's I/O library, placed on a 112 um pitch with a 70 by 70 um bond pad on its outer side and 70 um from the bond pad to the die edge for the seal ring. Corner cells fill the corners, and I/O filler cells fill the 32 um between pads and the 45 um next to each corner, so the core and I/O supply rails of the pad cells run without a break around the die.

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, which drive the 8 pF board load. Four ``sg13g2_IOPadVdd`` and four ``sg13g2_IOPadVss`` pads, one of each on every edge, feed the core ring, and three ``sg13g2_IOPadIOVdd`` and three ``sg13g2_IOPadIOVss`` pads supply the pad drivers. The partition ``psi_core`` sits in the centre of the die, and its ports carry the names of the pads.

The pixel pads run from the south edge through the west edge to the north edge, with ``pix_data`` in bit order along that span and ``pix_clk`` in its middle between ``pix_valid`` and ``pix_packet``. A core supply pad on each side separates the pixel clock group from the data pads. The result pads take the northern part of the east edge, joined to the partition's result pins by routes of equal length, with ``res_clk`` and ``res_valid`` in the middle of the data pads and an IOVDD pad below and an IOVSS pad above the ten 16 mA outputs. ``core_clk`` is on the south edge between a VSS and a VDD pad, beside ``rst_n``, ``scan_en`` and ``test_mode``.

Pad list
--------

Pads are numbered anticlockwise in the top view, starting with the north end of the west edge. The position counts along each edge from west to east on the north and south edges and from south to north on the west and east edges.

===  =====  ========  ================  =======================  =========================================
pad  edge   position  name              cell                     function
===  =====  ========  ================  =======================  =========================================
1    west   16        ``pix_data[18]``  ``sg13g2_IOPadIn``       pixel data bit 18
2    west   15        ``pix_data[17]``  ``sg13g2_IOPadIn``       pixel data bit 17
3    west   14        ``pix_data[16]``  ``sg13g2_IOPadIn``       pixel data bit 16
4    west   13        ``VSS``           ``sg13g2_IOPadVss``      core ground
5    west   12        ``pix_packet``    ``sg13g2_IOPadIn``       pixel beat is a packet word
6    west   11        ``pix_clk``       ``sg13g2_IOPadIn``       pixel clock
7    west   10        ``pix_valid``     ``sg13g2_IOPadIn``       pixel beat present
8    west   9         ``VDD``           ``sg13g2_IOPadVdd``      core supply
9    west   8         ``pix_data[15]``  ``sg13g2_IOPadIn``       pixel data bit 15
10   west   7         ``pix_data[14]``  ``sg13g2_IOPadIn``       pixel data bit 14
11   west   6         ``pix_data[13]``  ``sg13g2_IOPadIn``       pixel data bit 13
12   west   5         ``pix_data[12]``  ``sg13g2_IOPadIn``       pixel data bit 12
13   west   4         ``pix_data[11]``  ``sg13g2_IOPadIn``       pixel data bit 11
14   west   3         ``pix_data[10]``  ``sg13g2_IOPadIn``       pixel data bit 10
15   west   2         ``pix_data[9]``   ``sg13g2_IOPadIn``       pixel data bit 9
16   west   1         ``IOVSS``         ``sg13g2_IOPadIOVss``    I/O ground
17   south  1         ``pix_data[8]``   ``sg13g2_IOPadIn``       pixel data bit 8
18   south  2         ``pix_data[7]``   ``sg13g2_IOPadIn``       pixel data bit 7, scan input of chain 7
19   south  3         ``pix_data[6]``   ``sg13g2_IOPadIn``       pixel data bit 6, scan input of chain 6
20   south  4         ``pix_data[5]``   ``sg13g2_IOPadIn``       pixel data bit 5, scan input of chain 5
21   south  5         ``pix_data[4]``   ``sg13g2_IOPadIn``       pixel data bit 4, scan input of chain 4
22   south  6         ``pix_data[3]``   ``sg13g2_IOPadIn``       pixel data bit 3, scan input of chain 3
23   south  7         ``pix_data[2]``   ``sg13g2_IOPadIn``       pixel data bit 2, scan input of chain 2
24   south  8         ``pix_data[1]``   ``sg13g2_IOPadIn``       pixel data bit 1, scan input of chain 1
25   south  9         ``pix_data[0]``   ``sg13g2_IOPadIn``       pixel data bit 0, scan input of chain 0
26   south  10        ``VSS``           ``sg13g2_IOPadVss``      core ground
27   south  11        ``core_clk``      ``sg13g2_IOPadIn``       core clock
28   south  12        ``VDD``           ``sg13g2_IOPadVdd``      core supply
29   south  13        ``rst_n``         ``sg13g2_IOPadIn``       chip reset, active low
30   south  14        ``scan_en``       ``sg13g2_IOPadIn``       scan shift enable
31   south  15        ``test_mode``     ``sg13g2_IOPadIn``       test mode
32   south  16        ``IOVDD``         ``sg13g2_IOPadIOVdd``    I/O supply
33   east   1         ``VDD``           ``sg13g2_IOPadVdd``      core supply
34   east   2         ``VSS``           ``sg13g2_IOPadVss``      core ground
35   east   3         ``IOVSS``         ``sg13g2_IOPadIOVss``    I/O ground
36   east   4         ``res_ready``     ``sg13g2_IOPadIn``       result receiver ready
37   east   5         ``IOVDD``         ``sg13g2_IOPadIOVdd``    I/O supply
38   east   6         ``res_data[0]``   ``sg13g2_IOPadOut16mA``  result data bit 0, scan output of chain 0
39   east   7         ``res_data[1]``   ``sg13g2_IOPadOut16mA``  result data bit 1, scan output of chain 1
40   east   8         ``res_data[2]``   ``sg13g2_IOPadOut16mA``  result data bit 2, scan output of chain 2
41   east   9         ``res_data[3]``   ``sg13g2_IOPadOut16mA``  result data bit 3, scan output of chain 3
42   east   10        ``res_clk``       ``sg13g2_IOPadOut16mA``  result clock
43   east   11        ``res_valid``     ``sg13g2_IOPadOut16mA``  result beat present
44   east   12        ``res_data[4]``   ``sg13g2_IOPadOut16mA``  result data bit 4, scan output of chain 4
45   east   13        ``res_data[5]``   ``sg13g2_IOPadOut16mA``  result data bit 5, scan output of chain 5
46   east   14        ``res_data[6]``   ``sg13g2_IOPadOut16mA``  result data bit 6, scan output of chain 6
47   east   15        ``res_data[7]``   ``sg13g2_IOPadOut16mA``  result data bit 7, scan output of chain 7
48   east   16        ``IOVSS``         ``sg13g2_IOPadIOVss``    I/O ground
49   north  16        ``IOVDD``         ``sg13g2_IOPadIOVdd``    I/O supply
50   north  15        ``VSS``           ``sg13g2_IOPadVss``      core ground
51   north  14        ``VDD``           ``sg13g2_IOPadVdd``      core supply
52   north  13        ``pix_data[31]``  ``sg13g2_IOPadIn``       pixel data bit 31
53   north  12        ``pix_data[30]``  ``sg13g2_IOPadIn``       pixel data bit 30
54   north  11        ``pix_data[29]``  ``sg13g2_IOPadIn``       pixel data bit 29
55   north  10        ``pix_data[28]``  ``sg13g2_IOPadIn``       pixel data bit 28
56   north  9         ``pix_data[27]``  ``sg13g2_IOPadIn``       pixel data bit 27
57   north  8         ``pix_data[26]``  ``sg13g2_IOPadIn``       pixel data bit 26
58   north  7         ``pix_data[25]``  ``sg13g2_IOPadIn``       pixel data bit 25
59   north  6         ``pix_data[24]``  ``sg13g2_IOPadIn``       pixel data bit 24
60   north  5         ``pix_data[23]``  ``sg13g2_IOPadIn``       pixel data bit 23
61   north  4         ``pix_data[22]``  ``sg13g2_IOPadIn``       pixel data bit 22
62   north  3         ``pix_data[21]``  ``sg13g2_IOPadIn``       pixel data bit 21
63   north  2         ``pix_data[20]``  ``sg13g2_IOPadIn``       pixel data bit 20
64   north  1         ``pix_data[19]``  ``sg13g2_IOPadIn``       pixel data bit 19
===  =====  ========  ================  =======================  =========================================

Bond diagram
------------

The table gives the centre of each 70 by 70 um bond pad in um, in the top view, from the lower left corner of the die. Pads on one edge are 112 um apart, and the bond pads of the west and east edges are at the same heights, as are those of the north and south edges. The pads of one supply are joined on the die by the rails of the pad ring, and every supply pad is bonded.

===  ================  ======  ======
pad  name              x       y
===  ================  ======  ======
1    ``pix_data[18]``  105.0   2085.0
2    ``pix_data[17]``  105.0   1973.0
3    ``pix_data[16]``  105.0   1861.0
4    ``VSS``           105.0   1749.0
5    ``pix_packet``    105.0   1637.0
6    ``pix_clk``       105.0   1525.0
7    ``pix_valid``     105.0   1413.0
8    ``VDD``           105.0   1301.0
9    ``pix_data[15]``  105.0   1189.0
10   ``pix_data[14]``  105.0   1077.0
11   ``pix_data[13]``  105.0   965.0
12   ``pix_data[12]``  105.0   853.0
13   ``pix_data[11]``  105.0   741.0
14   ``pix_data[10]``  105.0   629.0
15   ``pix_data[9]``   105.0   517.0
16   ``IOVSS``         105.0   405.0
17   ``pix_data[8]``   405.0   105.0
18   ``pix_data[7]``   517.0   105.0
19   ``pix_data[6]``   629.0   105.0
20   ``pix_data[5]``   741.0   105.0
21   ``pix_data[4]``   853.0   105.0
22   ``pix_data[3]``   965.0   105.0
23   ``pix_data[2]``   1077.0  105.0
24   ``pix_data[1]``   1189.0  105.0
25   ``pix_data[0]``   1301.0  105.0
26   ``VSS``           1413.0  105.0
27   ``core_clk``      1525.0  105.0
28   ``VDD``           1637.0  105.0
29   ``rst_n``         1749.0  105.0
30   ``scan_en``       1861.0  105.0
31   ``test_mode``     1973.0  105.0
32   ``IOVDD``         2085.0  105.0
33   ``VDD``           2385.0  405.0
34   ``VSS``           2385.0  517.0
35   ``IOVSS``         2385.0  629.0
36   ``res_ready``     2385.0  741.0
37   ``IOVDD``         2385.0  853.0
38   ``res_data[0]``   2385.0  965.0
39   ``res_data[1]``   2385.0  1077.0
40   ``res_data[2]``   2385.0  1189.0
41   ``res_data[3]``   2385.0  1301.0
42   ``res_clk``       2385.0  1413.0
43   ``res_valid``     2385.0  1525.0
44   ``res_data[4]``   2385.0  1637.0
45   ``res_data[5]``   2385.0  1749.0
46   ``res_data[6]``   2385.0  1861.0
47   ``res_data[7]``   2385.0  1973.0
48   ``IOVSS``         2385.0  2085.0
49   ``IOVDD``         2085.0  2385.0
50   ``VSS``           1973.0  2385.0
51   ``VDD``           1861.0  2385.0
52   ``pix_data[31]``  1749.0  2385.0
53   ``pix_data[30]``  1637.0  2385.0
54   ``pix_data[29]``  1525.0  2385.0
55   ``pix_data[28]``  1413.0  2385.0
56   ``pix_data[27]``  1301.0  2385.0
57   ``pix_data[26]``  1189.0  2385.0
58   ``pix_data[25]``  1077.0  2385.0
59   ``pix_data[24]``  965.0   2385.0
60   ``pix_data[23]``  853.0   2385.0
61   ``pix_data[22]``  741.0   2385.0
62   ``pix_data[21]``  629.0   2385.0
63   ``pix_data[20]``  517.0   2385.0
64   ``pix_data[19]``  405.0   2385.0
===  ================  ======  ======

This page is written by ``flow/psi_chip/pad_list.tcl`` from the pad table ``flow/psi_chip/pads.tsv`` and the floorplan database of ``psi_chip``, which the flow builds from the same table.
