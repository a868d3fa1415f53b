Run p28: a tree of three SLVT buffer sizes (not kept)
=====================================================

``make final`` on six threads, on commit 45b1d82 with two changes: the tree's buffer list with
BUFx16f and BUFx24 beside BUFx12f (all SLVT), for the heavily loaded branch to the pass-through's
first stage that ran 35 ps after the mean in run p26; and, because the file changed while the run
was routing, the routed repair aiming at 10 ps of hold instead of 5.

Placed at -31.9 ps and after the tree at +4.0 ps at SS (core_clk 314.1 to 337.4 ps, port registers
within 11.9 ps of the mean). After detailed routing the routed repair found 59 pins at or over the
slew and load limits (with a fifth kept in hand; none in run p27) and setup at -57.8 ps. It ran 12
rounds, kept five, never lifted hold over 7.7 ps, and ended on a route with 57 shorts: the
extraction of the stage report stopped (RCX-0577), and the run ended there. Which of the two changes
caused it was not separated; both were taken back (commits cc6bfcf, e9ef7da). Hold is now kept in hand
before routing instead (15 ps).
