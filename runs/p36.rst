Run p36: reference latency that the workload covers with 64 requests outstanding
================================================================================

Run p36 is the bench's ``workload`` run at commit eb88254, built in Verilator as the sign-off command
builds the bench, once for each fixed latency of the reference-cache model
(``+test=workload +ref_latency=N +period_ns=0.694``). The model offers each response N cycles after it
takes the request. The engine holds ``rsp_ready`` low in about a third of the cycles in which a
response is offered, so responses are taken 85 to 127 cycles after their request at N = 85.

The request generator runs at most two strips ahead of the vertical filter, and a strip's rows come in
bursts, so the rate falls well before 64 x 32 / 23, about 89 cycles, which is where 64 requests would
just cover the latency at an even 23 rows in 32 cycles.

======== =================== =============== ============================
latency  cycles, four CTUs   cycles per CTU  requests outstanding, at most
======== =================== =============== ============================
32       32,410              8,102           62 and 62
64       33,130              8,282           64 and 64
80       35,058              8,764           64 and 64
85       35,698              8,924           64 and 64
86       35,826              8,956           64 and 64
87       35,954              8,988           64 and 64
88       36,082              9,020           64 and 64
89       36,210              9,052           64 and 64
======== =================== =============== ============================

The bench prints cycles per CTU rounded down (8,924 for 8,924.5). The workload stays within the target
of 9,000 cycles per CTU up to a latency of 87 cycles. The ``latency`` run of the bench holds the engine
to this at 85 cycles, with exactly 64 requests outstanding on each channel.
