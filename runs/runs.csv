date,level,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-19,ctp_tile,2026-12-19-tile-place,place,40.4,0.0,2.9,0.0988,not routed,1365.0
2026-12-19,ctp,2026-12-19-top-place,place,-61.3,-372.6,1.3,0.0987,not routed,3547.2
2026-12-19,ctp_tile,2026-12-19-tile-route,gds,27.4,0.0,9.5,0,0,1423.0
2026-12-19,ctp_tile,2026-12-19-tile-route,gds,32.5,0.0,8.0,0,0,1424.1
2026-12-20,ctp,2026-12-20-top-route,grt,not timed,not timed,not timed,2956909,not routed,not kept
2026-12-20,ctp,2026-12-20-top-route,grt,39.9,0.0,14.0,370,not routed,not kept
2026-12-20,ctp,2026-12-20-top-signoff,gds,11.9,0.0,2.6,20,0,4093.8
2026-12-20,ctp,2026-12-20-top-signoff,gds,36.8,0.0,6.1,16,0,4057.3
2026-12-20,ctp flat,2026-12-20-checks,gds,32.1,0.0,6.2,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-freeze,gds,24.7,0.0,9.3,not kept,0,1426.7
2026-12-20,ctp,2026-12-20-freeze,gds,49.3,0.0,-4.1,not kept,0,4129.1
2026-12-20,ctp,2026-12-20-freeze,gds,18.6,0.0,-16.8,not kept,not kept,not kept
2026-12-20,ctp,2026-12-20-freeze,gds,51.8,0.0,7.6,not kept,0,4180.6
2026-12-20,ctp_tile,2026-12-20-final-signoff,gds,24.7,0.0,9.3,not kept,0,1426.7
2026-12-20,ctp,2026-12-20-final-signoff,gds,51.8,0.0,7.6,not kept,0,4180.6
2026-12-20,ctp flat,2026-12-20-final-signoff,gds,24.3,0.0,7.6,not a layout,not a layout,not a layout
2026-12-20,ctp,2026-12-20-handshake,gds,8.1,0.0,11.0,not kept,0,4245.0
2026-12-20,ctp flat,2026-12-20-handshake,gds,-16.0,-33.9,4.0,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-handshake,gds,44.4,0.0,10.6,4,0,1424.9
2026-12-20,ctp,2026-12-20-handshake,gds,26.3,0.0,9.7,13,0,4087.1
2026-12-20,ctp flat,2026-12-20-handshake,gds,18.7,0.0,6.1,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-closure,gds,44.4,0.0,10.6,4,0,1424.9
2026-12-20,ctp,2026-12-20-closure,gds,26.3,0.0,9.7,13,0,4087.1
2026-12-20,ctp flat,2026-12-20-closure,gds,18.7,0.0,6.1,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-release,gds,44.4,0.0,10.6,4,0,1424.9
2026-12-20,ctp,2026-12-20-release,gds,26.3,0.0,9.7,13,0,4087.1
2026-12-20,ctp flat,2026-12-20-release,gds,18.7,0.0,6.1,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-release,gds,44.4,0.0,10.6,4,0,1424.9
2026-12-20,ctp,2026-12-20-release,gds,26.3,0.0,9.7,13,0,4087.1
2026-12-20,ctp flat,2026-12-20-release,gds,18.7,0.0,6.1,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-eco,eco,44.4,0.0,10.6,not reported by the incremental route,0,1425.4
2026-12-20,ctp,2026-12-20-eco,eco,26.3,0.0,9.7,13 (released database),0,4087.1
2026-12-20,ctp flat,2026-12-20-eco,eco,18.7,0.0,6.1,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-release-check,gds,44.4,0.0,10.6,4,0,1424.9
2026-12-20,ctp,2026-12-20-release-check,gds,26.3,0.0,9.7,13,0,4087.1
2026-12-20,ctp flat,2026-12-20-release-check,gds,18.7,0.0,6.1,not a layout,not a layout,not a layout
2026-12-20,ctp,2026-12-20-recovery-trials,gds,49.9,0.0,0.7,not read,not read,not read
2026-12-20,ctp,2026-12-20-recovery-trials,gds,57.3,0.0,4.7,not read,not read,not read
2026-12-20,ctp,2026-12-20-recovery-trials,gds,32.7,0.0,7.2,not read,not read,not read
2026-12-20,ctp,2026-12-20-recovery-trials,gds,57.1,0.0,7.5,not read,not read,3830.4
2026-12-20,ctp flat,2026-12-20-recovery-trials,gds,44.1,0.0,3.6,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-recovery,eco,44.4,0.0,10.6,not reported by the incremental route,0,1425.4
2026-12-20,ctp,2026-12-20-recovery,gds,57.1,0.0,7.5,2,0,3830.4
2026-12-20,ctp flat,2026-12-20-recovery,gds,44.1,0.0,3.6,not a layout,not a layout,not a layout
2026-12-20,ctp,2026-12-20-gating-trials,gds,20.7,0.0,-8.6,not read,not read,3760.9
2026-12-20,ctp,2026-12-20-gating-trials,gds,20.7,0.0,2.5,not read,not read,3771.0
2026-12-20,ctp_tile,2026-12-20-gating,eco,44.4,0.0,10.6,not reported by the incremental route,0,1425.4
2026-12-20,ctp,2026-12-20-gating,gds,20.7,0.0,2.5,3,0,3771.0
2026-12-20,ctp flat,2026-12-20-gating,gds,8.3,0.0,8.8,not a layout,not a layout,not a layout
2026-12-20,ctp_tile,2026-12-20-spares-trials,spare,44.4,0.0,10.6,not reported by the held route,0,1442.1
2026-12-20,ctp,2026-12-20-spares-trials,spare,20.7,0.0,2.5,not reported by the held route,0,3814.2
2026-12-20,ctp_tile,2026-12-20-spares,spare,44.4,0.0,10.6,not reported by the held route,0,1442.1
2026-12-20,ctp,2026-12-20-spares,spare,20.7,0.0,2.5,not reported by the held route,0,3814.2
2026-12-20,ctp flat,2026-12-20-spares,gds,8.3,0.0,8.8,not a layout,not a layout,not a layout
2026-12-21,ctp,2026-12-21-flag-trials,spare_eco,20.7,0.0,3.3,not reported by the held route,0,3814.2
2026-12-21,ctp,2026-12-21-flag,spare_eco,20.7,0.0,3.3,not reported by the held route,0,3814.2
2026-12-21,ctp flat,2026-12-21-flag,gds,8.4,0.0,8.8,not a layout,not a layout,not a layout
2026-12-21,ctp flat,2026-12-21-grade-first-timing,release 1.5 at 950 ps,-39.6,-1119.1,8.8,not a layout,not a layout,not a layout
2026-12-21,ctp_tile,2026-12-21-grade-first-timing,release 1.5 at 950 ps,-3.6,-22.3,10.6,not a layout,not a layout,not a layout
2026-12-21,ctp,2026-12-21-grade-first-timing,release 1.5 at 950 ps with the tile views,-27.3,-783.3,3.3,not a layout,not a layout,not a layout
2026-12-21,ctp_tile,2026-12-21-grade-trials,T1 gds,25.7,0.0,4.9,2 tracks,0,1442.5
2026-12-21,ctp_tile,2026-12-21-grade-trials,T2 route,-12.3,-43.0,not timed,not reported,not judged,1461.1
2026-12-21,ctp_tile,2026-12-21-grade-trials,T4 gds,17.4,0.0,7.5,2 tracks,0,1437.4
2026-12-21,ctp,2026-12-21-grade-trials,B2 global route,-22.5,-99.2,not timed,not kept,not routed,not kept
2026-12-21,ctp,2026-12-21-grade-trials,B3 gds,26.6,0.0,8.4,6 tracks,0,3867.9
2026-12-21,ctp flat,2026-12-21-grade-trials,B3 on T4,16.9,0.0,9.6,not a layout,not a layout,not a layout
2026-12-21,ctp_tile,2026-12-21-grade,grade gds,17.4,0.0,7.5,2 tracks,0,1437.4
2026-12-21,ctp,2026-12-21-grade,grade gds,26.6,0.0,8.4,6 tracks,0,3867.9
2026-12-21,ctp flat,2026-12-21-grade,grade gds,16.9,0.0,9.6,not a layout,not a layout,not a layout
2026-12-21,ctp_tile,2026-12-21-grade,make signoff of 3ad407f,17.4,0.0,7.5,2 tracks,0,1437.4
2026-12-21,ctp,2026-12-21-grade,make signoff of 3ad407f,26.6,0.0,8.4,6 tracks,0,3867.9
2026-12-21,ctp flat,2026-12-21-grade,make signoff of 3ad407f,16.9,0.0,9.6,not a layout,not a layout,not a layout
2026-12-22,ctp,2026-12-22-handshake,make release of 5c91344 (998 ps),50.4,0.0,7.7,10 tracks,0,3835.7
2026-12-22,ctp flat,2026-12-22-handshake,make release of 5c91344 (998 ps),44.1,0.0,7.6,not a layout,not a layout,not a layout
2026-12-22,ctp,2026-12-22-handshake,make release of 5c91344 (950 ps grade),48.2,0.0,8.3,3 tracks,0,3774.7
2026-12-22,ctp flat,2026-12-22-handshake,make release of 5c91344 (950 ps grade),16.9,0.0,-10.1,not a layout,not a layout,not a layout
2026-12-22,ctp,2026-12-22-ring-balance,make release of 6b168c3 (998 ps),50.4,0.0,7.7,10 tracks,0,3835.7
2026-12-22,ctp flat,2026-12-22-ring-balance,make release of 6b168c3 (998 ps),44.1,0.0,7.6,not a layout,not a layout,not a layout
2026-12-22,ctp,2026-12-22-ring-balance,make release of 6b168c3 (950 ps grade),48.2,0.0,8.3,3 tracks,0,3775.1
2026-12-22,ctp flat,2026-12-22-ring-balance,make release of 6b168c3 (950 ps grade),16.9,0.0,9.3,not a layout,not a layout,not a layout
