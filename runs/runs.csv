run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice_signoff_1,2026-12-25,spu_slice,8_final,28.1,0,10.5,0,0,3175.9,19208,whole sign-off FAIL: clock slew 60.2 ps at TT on the leaf that also drove SRAM 0; two unread inputs unlisted; bench reset_min fails in the APB bridge
slice_signoff_2,2026-12-25,spu_slice,8_final,25.0,0,2.7,0,0,3296.2,20476,whole sign-off FAIL: clocks and structure pass after the SRAM clock buffers and the allow list; bench reset_min still fails
slice_hold12,2026-12-25,spu_slice,8_final,26.9,0,8.5,0,,3336.4,21001,slack clocks electrical only: hold margin 12 ps in the flow; PARTIAL
slice_signoff_4,2026-12-25,spu_slice,8_final,26.9,0,8.5,0,0,3336.4,21001,whole sign-off FAIL in gatesim only: RTL (12 candidates) and bench files changed during the run; rerun
slice_signoff_5,2026-12-25,spu_slice,8_final,22.7,0,11.9,0,0,3584.4,22806,whole sign-off FAIL in bench coverage mutants gatesim only: RTL bench and model changed during the run; layout checks all pass
slice_signoff_6,2026-12-25,spu_slice,8_final,27.1,0,12.2,0,0,3587.8,22445,whole sign-off FAIL in gatesim (top spu_link_out assertion at time 0) and mutants (20/30 and 13/20); every layout timing and deck check passes
slice_pending,2026-12-25,spu_slice,8_final,,,,,,3587.8,22445,gatesim only with signoff/pending: PARTIAL with gatesim open; every failing item is covered by a row
