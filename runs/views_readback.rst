Hand-off views read back at the top
===================================

``make views-check`` reads the hand-off views as chip integration will: a top whose only
instance is ``sbec``, with every block port wired to a top port of the same name, the
kit's technology and cell LEFs, the abstract LEF, the timing model of one corner and the
views' functional SDC. Each corner is an openroad session of its own. We report the worst
setup and hold slack of every port and hold them against the sign-off run of the same
mode and corner, setup at SS and hold at FF.

For release 1.1 the top counts every port budget from the same clock reference as
sign-off, and the views take their parasitics from the same extractor as sign-off. We
worked the method out on the release 1.0 closing layout (commit 306e986), rewriting its
views and reading them against that layout's own sign-off run; those figures follow
first. The section "Release 1.1 closing layout" gives the figures of the closing run at
commit 18d2bf3, where the check runs as the last step of ``make signoff``. The three
views sessions and the extraction take about 40 s and the check 14 s. In a build folder
that holds only the final layout, make must be kept from rebuilding it::

    make -o build/sbec/final/sbec.def -o build/sbec/final/sbec.gds views views-check \
      SIGNOFF_OUT=build/signoff/full THREADS=4

Why release 1.0 read better than sign-off
-----------------------------------------

Sign-off counts each port budget from the register nearest the mean clock arrival, at
that register's late arrival in setup and its early arrival in hold. Two things in the
1.0 top broke that.

First, the top kept its clocks ideal. OpenSTA then takes the block's insertion out of the
model's arcs with the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables,
the smallest at a capture and the largest at a launch in setup, and the other way round
in hold. The tables hold the block's earliest and latest register (168.0 and 228.1 ps for
``clk`` at SS, 102.1 and 134.7 ps at FF, at a sharp clock edge), not the mean. An input
was thus captured as if by the block's earliest register in setup and its latest one in
hold. For ``scan_in[11]`` at SS the 1.0 top read::

    1210.00 ^ u_sbec/clk (sbec)
    -168.00 1042.00   macro clock tree delay
      18.23 1060.23   library setup time
             420.67   slack (MET)

against 365.4 ps at sign-off. The registers' late mean after the clock pin is 213.9 ps,
so 45.9 ps of the 55.2 ps came from the table. At FF ``scan_in[0]`` read 37.8 ps of hold
against sign-off's 4.6 ps, 30.0 ps of it because the 134.7 ps table stood in for the
registers' early mean of 104.7 ps.

Second, the top set the derate of the model's own arcs to 1.0, on the belief that they
hold the block's 5% derates. Only the setup and hold arcs do. The clock-to-output arcs
and the clock tree tables are nominal, so the model gives 428.6 ps from ``clk`` to
``lv_ready`` at 4.15 fF where the views session itself times 449.6 ps. On outputs the two
errors partly cancelled. ``lv_ready`` read 569.5 ps against 538.4 ps, 21.4 ps optimistic
from the missing derate and 14.2 ps pessimistic from the 228.1 ps table against the
213.9 ps late mean. At FF the ``clk`` outputs read 9.1 to 15.6 ps better, from the
nominal early arcs (``lv_ready`` 210.1 ps against 199.6 ps derated) and the 102.1 ps
table against the early mean of 104.7 ps.

The 1.0 check allowed the tables' spread and 10 ps (70.4 ps on ``clk`` at SS), so it
passed all this, and an arc error of about 39 ps with it.

Method in release 1.1
---------------------

* The views session of each corner measures the clock arrival of every rising-edge
  register (macros and clock gates left out, as sign-off's ``mean_clock_arrival`` does)
  after the read of the parasitics, and writes the mean of the late arrivals, of the
  early ones and of their midpoints into ``sbec_<corner>_reference.tsv`` beside the
  model. It stops if its midpoint mean differs from ``mean_clock_arrival`` by more than
  0.01 ps. The clock ports are undriven there, so the figures count from the block's
  clock pin, as the model's arcs do.
* The top propagates its clocks, so the model's arcs keep the block's insertion and the
  tables take no part. The clock ports stay undriven, and the data inputs get the
  functional SDC's BUFx4 as at sign-off.
* Each port delay of the views' SDC is set against the block's clock pin with
  ``-reference_pin u_sbec/clk``, and the mean is added to an input's delay and taken off
  an output's, the late mean for ``-max`` and the early mean for ``-min``.
* The views' SDC derates reach the model's arcs. A cell delay derate leaves its setup and
  hold arcs alone, which already hold the block's derates.

The same two ports now read as follows, ``scan_in[11]`` with its budget of 625 ps and
the late mean, ``lv_ready`` with its arc derated by 5% and its budget of 440 ps less the
late mean::

    838.89  838.89 ^ input external delay
     18.23 1228.23   library setup time
            374.78   slack (MET)

    450.08  450.08 ^ u_sbec/lv_ready (sbec)
   -226.11  983.89   output external delay
            533.81   slack (MET)

We take the means over all registers rather than the single register that sign-off
picks. Which register lies nearest the mean turns on tenths of a picosecond and on the
timer, while the late arrivals of the registers near it differ by several picoseconds.
Among the 2,833 registers within 1 ps of the mean at SS they run from 211.5 to 216.3 ps.
Sign-off's own pick, ``g_eng[0].u_eng.u_fifo.entry[6][63]``, has 214.3 ps in the views
session, against the late mean of 213.9 ps.

Reference per clock and corner, release 1.0 layout
--------------------------------------------------

In ps after the block's clock pin, with the pin undriven.

========  ======  =========  ======  ============  ============  ==============  ==============
clock     corner  registers  mean    late (setup)  early (hold)  min tree table  max tree table
========  ======  =========  ======  ============  ============  ==============  ==============
``clk``   SS      14,647     194.81  213.89        175.73        168.00          228.14
``clk``   TT      14,647     143.51  156.94        130.08        126.17          167.92
``clk``   FF      14,647     115.04  125.39        104.70        102.09          134.68
``pclk``  SS      471        90.44   100.16        80.72         81.09           99.31
``pclk``  TT      471        68.05   74.86         61.24         61.41           74.25
``pclk``  FF      471        55.67   60.98         50.35         50.35           60.64
========  ======  =========  ======  ============  ============  ==============  ==============

The tables are the model's clock tree path tables at a sharp edge, nominal. Sign-off gives
its reference at SS as 219.8 ps from the clock edge. That holds the clock port's BUFx4 and
the slower first stage behind it (22.4 ps, the same for every register, in the block
session described below) and 2.6 ps from sign-off's own extraction.

Setup at SS, release 1.0 layout
-------------------------------

Slack in ps, the worst of each group over the ports that have a figure on both sides.
Sign-off records the worst path of each endpoint only, so an input whose paths are
nowhere the worst at their endpoints has no sign-off figure. The columns 1.0 and 1.1
give the view under the release 1.0 check and under the new one, with the views' own
extraction; the last column gives the range of the port-by-port differences under the
new check.

=========  =========  =====  =====  ========  ======  ======  ======  ======  ===============
group      direction  clock  ports  sign-off  1.0     diff.   1.1     diff.   ports (1.1)
=========  =========  =====  =====  ========  ======  ======  ======  ======  ===============
``apb_``   input      pclk   35/43  4753.8    4761.4  +7.6    4742.3  -11.4   -289.1 to +2.7
``apb_``   output     pclk   35/35  5187.3    5197.4  +10.1   5180.1  -7.2    -8.6 to -0.8
``bs_``    input      clk    1/1    216.9     262.1   +45.2   216.2   -0.6    -0.6
``bs_``    output     clk    78/78  303.4     337.7   +34.2   299.7   -3.8    -7.5 to -0.1
``lv_``    input      clk    91/92  527.8     558.1   +30.3   512.2   -15.6   -45.9 to +2.0
``lv_``    output     clk    1/1    538.4     569.5   +31.1   533.8   -4.6    -4.6
``qp_``    input      clk    1/1    218.0     258.7   +40.7   212.8   -5.2    -5.2
``qp_``    output     clk    11/11  602.0     630.7   +28.7   598.1   -4.0    -5.1 to -2.1
``rq_``    input      clk    1/1    347.5     391.2   +43.7   345.3   -2.2    -2.2
``rq_``    output     clk    68/68  585.9     616.3   +30.5   583.0   -2.9    -4.7 to -0.7
``scan_``  input      clk    15/15  325.8     368.2   +42.3   322.3   -3.6    -6.3 to +9.3
``scan_``  input      pclk   1/1    5220.1    5238.1  +18.1   5219.1  -1.0    -1.0
``scan_``  output     clk    15/15  298.1     339.7   +41.6   301.7   +3.6    -6.0 to +5.4
``scan_``  output     pclk   1/1    5098.6    5112.8  +14.2   5091.3  -7.3    -7.3
=========  =========  =====  =====  ========  ======  ======  ======  ======  ===============

==================  =========  ======  ========  =========  =========
port                direction  view    sign-off  1.1 diff.  1.0 diff.
==================  =========  ======  ========  =========  =========
``scan_in[11]``     input      374.8   365.4     +9.3       +55.2
``scan_in[10]``     input      345.4   338.6     +6.9       +52.8
``scan_in[14]``     input      394.6   388.4     +6.2       +52.1
``scan_out[0]``     output     347.4   341.9     +5.4       +41.2
``apb_prdata[30]``  output     5285.9  5294.5    -8.6       +3.6
==================  =========  ======  ========  =========  =========

Hold at FF, release 1.0 layout
------------------------------

=========  =========  =====  =====  ========  =====  ======  =====  ======  ===============
group      direction  clock  ports  sign-off  1.0    diff.   1.1    diff.   ports (1.1)
=========  =========  =====  =====  ========  =====  ======  =====  ======  ===============
``apb_``   input      pclk   37/43  16.9      28.6   +11.8   18.4   +1.5    -62.1 to +3.2
``apb_``   output     pclk   35/35  52.3      58.7   +6.4    52.9   +0.5    +0.1 to +3.1
``bs_``    input      clk    1/1    26.8      59.1   +32.3   29.1   +2.3    +2.3
``bs_``    output     clk    78/78  58.6      70.7   +12.1   59.1   +0.4    -0.2 to +2.2
``lv_``    input      clk    92/92  13.6      47.0   +33.4   17.0   +3.4    +1.5 to +3.7
``lv_``    output     clk    1/1    86.1      100.0  +13.9   86.9   +0.8    +0.8
``qp_``    input      clk    1/1    31.2      63.4   +32.2   33.5   +2.3    +2.3
``qp_``    output     clk    11/11  51.3      62.8   +11.4   51.5   +0.2    +0.2 to +1.4
``rq_``    input      clk    1/1    28.8      60.4   +31.6   30.4   +1.6    +1.6
``rq_``    output     clk    68/68  51.9      63.6   +11.7   52.3   +0.4    -0.3 to +1.3
``scan_``  input      clk    15/15  4.6       37.8   +33.3   7.8    +3.3    -0.7 to +5.0
``scan_``  input      pclk   1/1    53.6      65.9   +12.3   55.6   +2.0    +2.0
``scan_``  output     clk    15/15  58.6      70.8   +12.2   59.1   +0.6    -4.1 to +2.2
``scan_``  output     pclk   1/1    138.0     150.4  +12.4   140.0  +2.0    +2.0
=========  =========  =====  =====  ========  =====  ======  =====  ======  ===============

The most optimistic ports are ``scan_in[9]`` (+5.0 ps, +35.0 ps in 1.0), ``scan_in[6]``
(+4.3 ps) and ``scan_in[8]`` and ``scan_in[12]`` (+3.8 ps). The most pessimistic output is
``scan_out[0]`` at -4.1 ps. The scan inputs, where sign-off has 4.6 ps of hold, now read
7.8 ps at the top instead of 37.8 ps.

Release 1.1 closing layout
--------------------------

The first closing attempt (commit 7d04e85) failed the check at ``scan_in[2]``, +12.0 ps
at SS. Timed in a block session, that path read 297.3 ps on the views' SPEF and 286.8
ps on sign-off's: the layout tool's extraction gave the port's 1.55 kohm net a 69.7 ps
edge at the delay cell behind it, and sign-off's gave 81.0 ps. The views now extract in
OpenRCX from the final DEF with the platform's cut resistances, as sign-off does, which
gives 80.9 ps and 289.8 ps (run record "Closing run, release 1.1"). The closing run
(commit 18d2bf3) then passed. Its references, in ps after the clock pin:

========  ======  ============  ============  ======  ==============
clock     corner  late (setup)  early (hold)  mean    tree tables
========  ======  ============  ============  ======  ==============
``clk``   SS      226.16        187.08        206.62  183.4 to 234.9
``clk``   FF      132.24        111.28        121.76  108.4 to 138.4
``pclk``  SS      129.46        106.77        118.11  106.4 to 127.3
``pclk``  FF      79.77         67.04         73.41   66.7 to 79.4
========  ======  ============  ============  ======  ==============

Worst of each group, view less sign-off, in ps:

=========  =========  =====  ==============  ==============
group      direction  clock  setup at SS     hold at FF
=========  =========  =====  ==============  ==============
``apb_``   input      pclk   +6.3            +0.8
``apb_``   output     pclk   +0.0            -0.3
``bs_``    input      clk    +4.3            +0.6
``bs_``    output     clk    +0.0            +0.3
``lv_``    input      clk    -13.2           +1.0
``lv_``    output     clk    +0.7            -0.1
``qp_``    input      clk    +3.3            +0.9
``qp_``    output     clk    +0.3            +0.2
``rq_``    input      clk    -45.7           +1.3
``rq_``    output     clk    +0.2            +0.2
``scan_``  input      clk    -2.5            +5.2
``scan_``  input      pclk   +3.9            +0.7
``scan_``  output     clk    +1.2            +0.0
``scan_``  output     pclk   +2.1            -1.3
=========  =========  =====  ==============  ==============

Every compared port is listed with its view and sign-off figures in the tables
``views_ports_setup_SS.tsv`` and ``views_ports_hold_FF.tsv`` beside this record, which
the comparison script writes with ``--ports`` (``make views-check`` now writes them on
every run). The most optimistic ports are ``scan_in[9]`` (+8.1 ps), ``scan_in[10]`` (+7.2 ps) and
``scan_in[8]`` (+6.8 ps) at SS, and ``scan_in[2]`` (+5.4 ps) and ``scan_in[1]`` (+5.2 ps)
at FF. Every output now reads within 1.6 ps of sign-off at SS and 1.3 ps at FF. The 83
ports more than 10 ps pessimistic at SS and 3 at FF are inputs whose sign-off figure is
another path of the port, as below.

Release 1.2 and ECO 1 closing layouts
-------------------------------------

On ECO 1's first closing layout (commit 88bbd98) the check failed at ``apb_paddr[9]``,
+13.5 ps at SS. That port's path now runs through five spare gates. Timed in the layout
tool on the same database, with the views' parasitics and then with sign-off's, it read
4,512.3 and 4,502.3 ps of slack: every net on it had 1 to 4% less capacitance in the
views' extraction. Both extract in OpenRCX with the same rules and cut resistances, but
the views read the technology LEF cut at M7 and sign-off the kit's whole one; extracted
on the whole stack, the views' parasitics gave 4,502.3 ps, as sign-off's did. The views
now extract on the whole stack (commit 1bf090f). The check was not loosened.

The closing run at commit 1bf090f (run record "Closing runs, release 1.2 and ECO 1"),
worst port of each side, view less sign-off:

===========  ===================================  ===================================
layout       setup at SS                          hold at FF
===========  ===================================  ===================================
release 1.2  +3.9 ps (``scan_in[11]``)            +7.4 ps (``scan_in[1]``)
ECO 1        +3.5 ps (``apb_paddr[9]``)           +7.6 ps (``scan_in[1]``)
===========  ===================================  ===================================

On release 1.2 the ``clk`` inputs of the west and east groups read 3.6 to 3.7 ps better
than sign-off at SS (4.5 to 4.8 ps with the cut stack); on ECO 1's layout the same ports
read within 0.1 ps, because sign-off itself gives them 3.7 ps more slack there
(``lv_valid``: 391.7 against 388.0 ps) while the views read 391.7 and 391.8 ps. Why
sign-off's figure for those ports moved with a change in the north-west was not traced.

What remains
------------

The check fails a port that reads more than 10 ps better than sign-off, on any clock and
at either corner, and lists every port that reads more than 10 ps worse. Nothing fails.

To split what remains, we also timed the block itself in openroad (final DEF, the views'
SPEF, the functional SDC and its drivers, one session a corner), and held the top against
it port by port:

==================================  ===============  ===============
difference                          SS setup         FF hold
==================================  ===============  ===============
top less block, inputs              +0.2 to +3.4     +0.7 to +2.7
top less block, outputs             -0.7 to +0.8     -0.2 to +0.2
block less sign-off, outputs        -8.2 to +4.8     -4.0 to +3.0
block less sign-off, worst input    +8.5             +3.8
==================================  ===============  ===============

The model's own error is therefore within 3.4 ps. On inputs the top's BUFx4 drives the
model's pin capacitance as one lump, where the block has the port net's resistance
(``scan_in[11]`` 14.6 ps at the top, 17.2 ps in the block). On the 1.0 layout the larger
part came from the parasitics, since the views then carried the layout tool's
extraction: ``scan_in[11]`` read 374.8 ps at the top, 374.0 ps in the block on the views'
SPEF, and 365.4 ps at sign-off. With the views extracted as sign-off extracts, the
worst input on the 1.1 layout reads +8.1 ps, of which the lumped pin accounts for up to
3.4 ps.

Every port more than 10 ps pessimistic is an input: 77 ``lv_`` and 9 ``apb_`` inputs at
SS, 3 ``apb_`` inputs at FF. For these sign-off's figure is not the port's worst path but
another path of the port that is the worst at its own endpoint. The block session reads
them as low as the top does, for example ``apb_psel`` at 4858.8 ps (top 4862.0 ps,
sign-off 5151.1 ps) and ``lv_data[61]`` at 511.1 ps (top 513.2 ps, sign-off 559.0 ps).
No output reads more than 8.6 ps worse than sign-off.

A 10 ps optimistic error on one arc fails where the port reads at or above sign-off's
figure. On a port that already reads *d* ps worse, it fails only from 10 + *d* ps, up to
18.6 ps on ``apb_prdata[30]`` at SS.

Failing run
-----------

In a copy of the views we took the late ``clk`` to ``bs_tdata[61]`` tables of the SS model
(``cell_rise`` and ``cell_fall``, lines 10609 to 10625) down by 10 ps. The port read
0.1 ps worse than sign-off before the edit. ::

    mkdir build/sbec/views_edited
    for f in build/sbec/views/*; do ln -s ../views/$(basename $f) build/sbec/views_edited/; done
    rm build/sbec/views_edited/sbec_slow.lib
    perl -pe 's/(\d+(?:\.\d+)?)/$1-10/ge if ($. >= 10609 && $. <= 10614) || ($. >= 10620 && $. <= 10625)' \
      build/sbec/views/sbec_slow.lib > build/sbec/views_edited/sbec_slow.lib
    make views-check VIEWS_DIR=build/sbec/views_edited VIEWS_CHECK_DIR=build/sbec/views_check_edited \
      SIGNOFF_OUT=build/signoff/full THREADS=4

The check failed as it should, on the port and on its group::

    bs_    output    clk     78/78    299.7    303.4       -3.8     -7.5    +10.4  FAIL
      bs_tdata[61]     output clk   view    424.1 sign-off    413.7   +10.4
    FAIL bs_tdata[61]: view 424.1 ps, sign-off 413.7 ps, +10.4 ps optimistic, over 10 ps
    make: *** [Makefile:115: views-check] Error 1

The 10 ps edit moved the port by 10.5 ps, since the top derates the nominal arc by 5%.
We then removed both folders. The check also fails on a missing file, an unread line or
figure (view report, reference or sign-off), a port missing from either side, a port
that sign-off times and the view does not, a clock without a reference, and an error in
a timer session.

Not compared or not checked
---------------------------

* ``rst_n`` and ``presetn`` are bounded by ``set_max_delay -ignore_clock_latency``. The
  model's setup arc on them already subtracts the synchronizer's clock insertion, so the
  view reads the bound 173.4 ps (``rst_n``) and 107.4 ps (``presetn``) better than
  sign-off. The check lists them and does not compare them.
* The model's writer leaves out exceptions with ``-through`` or ``-to``. Those are the
  SDC's bounds between ``clk`` and ``pclk``, and no port has arcs to both clocks except
  ``presetn``.
* 42 inputs have no arc in the model and no timed path at sign-off: ``scan_en``, held by
  case analysis, and the 41 unread inputs.
* Only functional models are written. The shift mode's SDC is handed over, but no shift
  model exists and shift timing at the top is not checked. The typical model and its
  reference are written and not read back, and neither are the SPEF, the GDS and the
  LEF's geometry.
* No port figure rests on the SRAMs' typical-only view: at SS and FF no port's worst path
  starts or ends at an SRAM pin. The model's internal arcs (its minimum period among
  them) do, and are estimates.
