Hand-off views read back at the top
===================================

``make views-check`` reads the hand-off views as chip integration will: a top whose only
instance is ``sbec``, with every block port wired to a top port of the same name (written
from the port list of the views' netlist), the kit's technology and cell LEFs, the
abstract LEF, the timing model of one corner and the views' functional SDC. Each corner
is a session of its own in openroad. We report the worst setup and hold slack of every
port and hold them against the sign-off run of the same mode and corner.

The figures below are from the closing run (``make signoff`` at commit 306e986, whose
last step is this check), against that run's own sign-off. The views of the same layout
at commit 4728059 gave the same figures. The target takes about 17 s.

Clocks in the timing model
--------------------------

The views are written with propagated clocks, so every arc of the model holds the
block's clock insertion (``clk`` to ``lv_ready`` is 428.6 ps at SS and 4 fF, tree
included). The model also carries ``min_clock_tree_path`` and
``max_clock_tree_path`` tables on ``clk`` and ``pclk``: 168.0 and 228.1 ps for ``clk``
and 81.1 and 99.3 ps for ``pclk`` at SS with a sharp clock edge.

At the top the clocks stay ideal, as before the chip's own tree. The timer then takes the
insertion out of the model's arcs with those tables (for setup the largest at launch and
the smallest at capture, for hold the other way round), so the ports count from the
block's registers::

    1210.00 ^ u_sbec/clk (sbec)
    -168.00 1042.00   macro clock tree delay
    -205.52  836.48   library setup time

Sign-off counts every port budget from one register near the mean arrival (219.8 ps for
``clk`` at SS in this run). The top therefore reads each clocked port better than
sign-off by part of the spread between the two tables. The largest spread over the
tables is 60.4 ps for ``clk`` and 18.2 ps for ``pclk`` at SS, and 32.7 and 10.4 ps at
FF. The check allows that spread and 10 ps more for the clock port's driver, which
sign-off has and an ideal clock lacks, and for interpolation in the model's tables.

Three more settings make the top compare like with like:

* The views' SDC applies the block's 5% derates, which the model's arcs already hold. At
  the top they scaled the model's arcs again (``lv_ready`` 428.6 to 450.1 ps), so the
  session sets the derate of the model's own arcs to 1.0.
* The views' SDC leaves out ``set_driving_cell``. The session gives the data inputs the
  functional SDC's BUFx4, as sign-off does. Without it the scan inputs, whose nets load
  the port with up to 9.4 fF, read up to 83 ps better than sign-off.
* The kit's SRAM LEF and Liberty are read so that the SDC's SRAM derate finds its cell.
  The SRAMs themselves sit inside the model.

Setup at SS
-----------

Slack in ps, the worst of each group over the ports that have a figure on both sides.
Sign-off records the worst path of each endpoint only, so an input whose paths are
nowhere the worst at their endpoints has no sign-off figure (``lv_valid``, 390.1 ps in
the view, is one). Tolerance: 70.4 ps on ``clk``, 28.2 ps on ``pclk``.

=========  =========  =====  =====  ======  ========  ==========
group      direction  clock  ports  view    sign-off  difference
=========  =========  =====  =====  ======  ========  ==========
``apb_``   input      pclk   35/43  4761.4  4753.8    +7.6
``apb_``   output     pclk   35/35  5197.4  5187.3    +10.1
``bs_``    input      clk    1/1    262.1   216.9     +45.2
``bs_``    output     clk    78/78  337.7   303.4     +34.2
``lv_``    input      clk    91/92  558.1   527.8     +30.3
``lv_``    output     clk    1/1    569.5   538.4     +31.1
``qp_``    input      clk    1/1    258.7   218.0     +40.7
``qp_``    output     clk    11/11  630.7   602.0     +28.7
``rq_``    input      clk    1/1    391.2   347.5     +43.7
``rq_``    output     clk    68/68  616.3   585.9     +30.5
``scan_``  input      clk    15/15  368.2   325.8     +42.3
``scan_``  input      pclk   1/1    5238.1  5220.1    +18.1
``scan_``  output     clk    15/15  339.7   298.1     +41.6
``scan_``  output     pclk   1/1    5112.8  5098.6    +14.2
=========  =========  =====  =====  ======  ========  ==========

Port by port the view reads better than sign-off by 25.9 to 41.6 ps on the ``clk``
outputs, 0 to 55.2 ps on the ``clk`` inputs (the most at ``scan_in[11]``) and at most
21.8 ps on ``pclk``. The check passes.

Hold at FF
----------

The fast view reads back without a warning. Tolerance: 42.7 ps on ``clk``, 20.4 ps on
``pclk``.

=========  =========  =====  =====  =====  ========  ==========
group      direction  clock  ports  view   sign-off  difference
=========  =========  =====  =====  =====  ========  ==========
``apb_``   input      pclk   37/43  28.6   16.9      +11.8
``apb_``   output     pclk   35/35  58.7   52.3      +6.4
``bs_``    input      clk    1/1    59.1   26.8      +32.3
``bs_``    output     clk    78/78  70.7   58.6      +12.1
``lv_``    input      clk    92/92  47.0   13.6      +33.4
``lv_``    output     clk    1/1    100.0  86.1      +13.9
``qp_``    input      clk    1/1    63.4   31.2      +32.2
``qp_``    output     clk    11/11  62.8   51.3      +11.4
``rq_``    input      clk    1/1    60.4   28.8      +31.6
``rq_``    output     clk    68/68  63.6   51.9      +11.7
``scan_``  input      clk    15/15  37.8   4.6       +33.3
``scan_``  input      pclk   1/1    65.9   53.6      +12.3
``scan_``  output     clk    15/15  70.8   58.6      +12.2
``scan_``  output     pclk   1/1    150.4  138.0     +12.4
=========  =========  =====  =====  =====  ========  ==========

The check passes, but the ``clk`` inputs read 29 to 35 ps more hold slack than sign-off
gives, where sign-off has 4.6 ps at ``scan_in`` and 13.6 ps at ``lv_``. A top-level hold
fix that trusts the view can leave a port short by that much.

No port figure here rests on the SRAMs' typical-only view: at SS and FF no port's worst
path starts or ends at an SRAM pin. The model's internal arcs (its minimum period among
them) do, and are estimates.

Failing runs
------------

One edited Liberty: the ``clk`` to ``lv_ready`` tables of the SS view, early and late,
taken down by 100 ps. The check failed as it should::

    lv_    output    clk       1/1    669.5    538.4     +131.1  FAIL
    FAIL lv_ready: view 669.5 ps, sign-off 538.4 ps, +131.1 ps over a tolerance of 70.4 ps
    make: *** [Makefile:114: views-check] Error 1

With the late rise table alone taken down, the early table became the larger and the
view gained only 19.9 ps, which passed. An error smaller than the headroom under the
tolerance (about 39 ps at ``lv_ready``) passes.

Against the sign-off run of the layout before the die change (die 192.294 um wide) the
same views fail: 44 setup lines at SS (the ``qp_`` input +73.9 ps,
``lv_data`` and ``bs_tdata`` ports up to +113.2 ps, ``scan_in[4]`` +160.8 ps) and 5 hold
lines at FF (``scan_out[15]`` +43.9 ps). These are the layout's own changes, so the
check must be run on the views and the sign-off run of one layout.

The check also fails on a missing file, an unread line or figure, a port missing from
either side, a port that sign-off times and the view does not, and an error in a timer
session (seen with an unknown driver cell).

Not compared or not checked
---------------------------

* ``rst_n`` and ``presetn`` are bounded by ``set_max_delay -ignore_clock_latency``. The
  model's setup arc on them already subtracts the synchronizer's clock insertion (it is
  -103 ps on ``rst_n``), so the view reads the bound 173.4 ps (``rst_n``) and 107.4 ps
  (``presetn``) better than sign-off. The check lists them and does not compare them.
* The model's writer warns that it leaves out exceptions with ``-through`` or ``-to``.
  Those are the SDC's bounds between ``clk`` and ``pclk``, and no port has arcs to both
  clocks except ``presetn``.
* 42 inputs have no arc in the model and no timed path at sign-off: ``scan_en``, held by
  case analysis, and the 41 unread inputs.
* The shift mode's SDC reads at the top without an unmatched object, but the models are
  written in functional mode only, so shift timing at the top is not checked. The
  typical view, the SPEF, the GDS and the LEF's geometry are not checked here.
