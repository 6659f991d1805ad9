run,commit,stage reached,core_clk WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),note
window-trial,f82d30f,synthesis,,,,,,2636020,W = 8/16/32 gave 61064/61183/62553 cells
place-1,f82d30f,detailed placement,0.07,0,0.16,not measured,,628629,ideal clocks; placement parasitics; W = 16
place-2,b77dbdf,detailed placement,0.14,0,0.06,9557 edges (estimate),,628629,W = 8; density 0.55; ideal clocks
place-3,271aca0,detailed placement,-0.43,-58.73,0.06,3617 edges (estimate),,,slot query beside the bitmap; density 0.45; ideal clocks
cts-1,271aca0,clock tree,-0.25,-16.13,0.04,,,3097103,core_clk insertion 6.72 ns skew 0.95 ns (slow); 806 hold buffers
grt-1,271aca0,global route (not converged),,,,overflow left after three rounds of 50 iterations,,,egress band between slice 1 and the calendars
place-4a,d8eb7d9 with a trial island shift,detailed placement,-0.01,-0.01,0.12,3282 edges (estimate),,,island 41.4 um south; routability-driven; global route stopped unconverged
place-4b,d8eb7d9 with a trial region,global placement,-4.95,-297.61,,,,,TX framer registers in an east region; stopped in repair
place-4c,d8eb7d9 with a trial island shift,detailed placement,0.16,0,0.12,2725 edges (estimate),,,island 20.7 um south; routability-driven
place-4,d8eb7d9,detailed placement,0.59,0,0.06,523 edges (estimate),,3021546,island centred; routability-driven; kept
