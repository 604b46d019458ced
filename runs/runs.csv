run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-first-synthesis,2026-12-22,76d8046,synthesis,0.011,0.000,,,,11422
002-first-placement,2026-12-22,76d8046,placement,0.028,0.000,0.006,,,12286
003-trial-clock-tree,2026-12-22,74535f3,cts,,,,,,12286
004-equivalence,2026-12-22,df7ef96,equivalence,,,,,,12286
005-placement-taps6,2026-12-22,7354bd9,placement,0.043,0.000,0.020,,,13698
006-routed-design,2026-12-23,8691bff,route,-3.266,-3.266,0.007,0,0,13956
007-first-full-signoff,2026-12-23,b3d1ea0,signoff,-3.266,-3.266,0.007,0,0,13956
008-second-full-signoff,2026-12-23,7f549be,signoff,0.044,0.000,0.010,0,0,13842
009-clock-rule-signoff,2026-12-23,e765acc,signoff,0.068,0.000,0.015,0,0,13842
010-full-signoff,2026-12-23,078bc68,signoff,0.055,0.000,0.013,0,0,13842
011-recorded-signoff,2026-12-23,b723c7e,signoff,0.055,0.000,0.013,0,0,13718
012-clock-trunk-rule,2026-12-23,916d969,cts,0.043,0.000,-0.015,0,0,13594
013-ir-drop-at-straps,2026-12-23,203ef5e,ir,0.020,0.000,0.010,,0,
014-handoff-views,2026-12-23,0e9b6de,views,0.055,0.000,0.012,,,
015-closure-signoff,2026-12-23,fbaf176,signoff,0.020,0.000,0.010,0,0,13794
016-release-1.0,2026-12-23,9608bec,release,0.020,0.000,0.010,0,0,13794
017-hold-trace-and-sdc,2026-12-23,ebdafb3,timing,0.020,0.000,0.010,,,
018-release-1.1-signoff,2026-12-23,f7c9078,signoff,0.020,0.000,0.010,0,0,13794
019-release-1.1,2026-12-23,7bf4f7e,release,0.020,0.000,0.010,0,0,13794
020-power-breakdown-1.1,2026-12-23,de03ba5,analysis,,,,,,
021-power-levers,2026-12-23,7dfdc7c,power,,,,,,
022-release-1.2-signoff,2026-12-24,3c79a89,signoff,0.039,0.000,0.017,0,0,
023-release-1.0-1.1,2026-12-24,ae7204f,release,0.020,0.000,0.010,0,0,13794
024-release-1.2,2026-12-24,b282348,release,0.039,0.000,0.017,0,0,
025-release-1.2.1-verification,2026-12-24,6f03a39,verification,,,,,,
026-release-1.2.1-record,2026-12-24,3eb9a12,signoff,0.039,0.000,0.017,0,0,
027-release-1.2.1,2026-12-24,6f03a39,release,0.039,0.000,0.017,0,0,
028-release-1.3-retiming,2026-12-24,568ce73,placement,0.095,0.000,,,,
029-release-1.3-closure,2026-12-24,38c28a6,signoff,,,-0.001,0,,
030-release-1.3-signoff,2026-12-24,417b2b1,signoff,0.051,0.000,0.017,0,0,13716
031-release-1.3-record,2026-12-24,3575570,signoff,0.051,0.000,0.017,0,0,13716
032-release-1.3,2026-12-24,7ba5286,signoff,0.051,0.000,0.017,0,0,13716
033-scan-link-trace,2026-12-25,62fed8a,trace,,,,,,
034-spare-base,2026-12-25,62fed8a,route,,,,,,13893
035-release-1.4-signoff,2026-12-25,62fed8a,signoff,0.059,0.000,0.014,0,0,13893
036-release-1.4,2026-12-25,85be4da,signoff,0.059,0.000,0.014,0,0,13893
037-release-1.5-eco,2026-12-25,9886b33,eco,0.059,0.000,0.014,0,0,13893
038-release-1.5-signoff,2026-12-25,e8f35ef,signoff,0.059,0.000,0.014,0,0,13893
039-release-1.5-signoff-pass,2026-12-25,6ca4a76,signoff,0.059,0.000,0.014,0,0,13893
040-release-1.6-layout,2026-12-25,22d0a68,signoff,0.053,0.000,0.011,0,0,13929
041-release-1.6-signoff,2026-12-25,22d0a68,signoff,0.053,0.000,0.011,0,0,13929
042-release-1.6-ci,2026-12-25,d97bcb0,ci,0.053,0.000,0.011,,,
043-release-1.6,2026-12-26,80ff708,release,0.053,0.000,0.011,0,0,13929
044-release-1.6-scan-link-trace,2026-12-26,5544436,trace,,,,,,
