date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-22,c3599f5,mlse_group,synthesis,1,,,,,2778
2026-12-22,c3599f5,mlse_window,synthesis,30,,,,,1670
2026-12-22,c3599f5,mlse_slice,synthesis,0,,,,,787
2026-12-22,,mlse_window,routed,187.1,0,3.8,0,2,
2026-12-22,,mlse_window,routed,194.8,0,-24.8,0,2,
2026-12-22,,mlse_window,routed,104.0,0,4.0,0,609,
2026-12-22,,mlse_window,routed,153.0,0,-12.3,0,0,
2026-12-22,,mlse_window,routed,165.2,0,11.5,0,0,
2026-12-22,,mlse_group,routed,37.3,0,4.4,0,0,
2026-12-22,,mlse_group,routed,37.3,0,13.0,0,0,
2026-12-22,,mlse_slice,cts,14.8,0,1.4,,,1093
2026-12-22,,mlse_slice,cts,68.1,0,9.9,,,
2026-12-22,,mlse_slice,routed,80.9,0,12.5,0,0,
2026-12-22,,mlse_slice,routed,145.2,0,-10.5,0,0,
2026-12-22,,mlse_slice,routed,34.8,0,12.9,0,0,
2026-12-22,,mlse_slice,routed,26.9,0,12.3,0,0,
2026-12-22,,mlse_group,placed,56.6,0,-7.1,,,3084
2026-12-22,,mlse_group,cts,65.5,0,9.9,,,3161
2026-12-22,,mlse_group,groute,62.9,0,11.0,0,,3184
2026-12-22,,mlse_group,final,72.5,0,10.8,0,0,3184
2026-12-22,,mlse_window,placed,140.5,0,-7.3,,,2016
2026-12-22,,mlse_window,cts,151.6,0,10.0,,,2219
2026-12-22,,mlse_window,groute,155.7,0,11.9,0,,2259
2026-12-22,,mlse_window,final,161.9,0,16.3,0,0,2288
2026-12-22,,mlse_slice,placed,80.2,0,20.9,,,960
2026-12-22,,mlse_slice,cts,116.2,0,9.1,,,1066
2026-12-22,,mlse_slice,groute,101.2,0,9.8,0,,1174
2026-12-22,,mlse_slice,final,71.9,0,13.9,0,0,1183
2026-12-22,,mlse_slice,placed,97.2,0,21.2,,,974
2026-12-22,,mlse_slice,cts,105.7,0,7.8,,,1061
2026-12-22,,mlse_slice,groute,95.4,0,12.7,0,,1158
2026-12-22,,mlse_slice,final,57.1,0,9.5,0,0,1186
2026-12-22,,mlse_group,revB-placed,57.8,0,-6.9,,,3080
2026-12-22,,mlse_group,revB-cts,48.8,0,10.0,,,3159
2026-12-22,,mlse_group,revB-groute,46.6,0,10.1,0,,3180
2026-12-22,,mlse_group,revB-final,55.0,0,13.2,0,0,3196
2026-12-22,,mlse_window,revB-placed,127.5,0,-6.7,,,2011
2026-12-22,,mlse_window,revB-cts,176.7,0,10.1,,,2213
2026-12-22,,mlse_window,revB-groute,171.9,0,11.5,0,,2252
2026-12-22,,mlse_window,revB-final,181.4,0,10.1,0,0,2252
2026-12-22,,mlse_slice,revB-placed,137.0,0,21.7,,,966
2026-12-22,,mlse_slice,revB-cts,56.5,0,7.3,,,1079
2026-12-22,,mlse_slice,revB-groute,95.4,0,12.4,0,,1191
2026-12-22,,mlse_slice,revB-final,145.4,0,13.8,0,0,1199
2026-12-22,e19d128,mlse_group,placed,51.3,0,-6.7,,,3079
2026-12-22,e19d128,mlse_group,cts,43.8,0,9.7,,,3164
2026-12-22,e19d128,mlse_group,groute,40.0,0,10.9,0,,3183
2026-12-22,e19d128,mlse_group,final,47.7,0,13.7,0,0,3198
2026-12-22,e19d128,mlse_window,placed,140.9,0,-6.6,,,2020
2026-12-22,e19d128,mlse_window,cts,68.3,0,10.1,,,2249
2026-12-22,e19d128,mlse_window,groute,114.5,0,11.8,0,,2286
2026-12-22,e19d128,mlse_window,final,138.8,0,14.8,0,0,2312
2026-12-22,e19d128,mlse_slice,placed,71.8,0,21.1,,,980
2026-12-22,e19d128,mlse_slice,cts,55.2,0,8.5,,,1040
2026-12-22,e19d128,mlse_slice,groute,42.3,0,10.1,0,,1152
2026-12-22,e19d128,mlse_slice,final,50.7,0,9.0,0,0,1160
2026-12-22,e19d128,mlse_group,revB-placed,57.6,0,-6.7,,,3079
2026-12-22,e19d128,mlse_group,revB-cts,38.3,0,10.1,,,3162
2026-12-22,e19d128,mlse_group,revB-groute,37.0,0,11.5,0,,3181
2026-12-22,e19d128,mlse_group,revB-final,45.4,0,10.2,0,0,3181
2026-12-22,e19d128,mlse_window,revB-placed,148.8,0,-6.7,,,2014
2026-12-22,e19d128,mlse_window,revB-cts,128.4,0,10.1,,,2219
2026-12-22,e19d128,mlse_window,revB-groute,162.7,0,10.6,0,,2262
2026-12-22,e19d128,mlse_window,revB-final,199.1,0,15.3,0,0,2286
2026-12-22,e19d128,mlse_slice,revB-placed,180.1,0,21.4,,,976
2026-12-22,e19d128,mlse_slice,revB-cts,56.7,0,7.1,,,1065
2026-12-22,e19d128,mlse_slice,revB-groute,83.7,0,11.5,0,,1163
2026-12-22,e19d128,mlse_slice,revB-final,143.5,0,11.8,0,0,1183
2026-12-22,29b4341,mlse_slice,placed,71.8,0,21.1,,,980
2026-12-22,29b4341,mlse_slice,cts,55.2,0,8.5,,,1040
2026-12-22,29b4341,mlse_slice,groute,43.5,0,10.1,0,,1167
2026-12-22,29b4341,mlse_slice,final,50.2,0,10.3,0,0,1176
2026-12-22,29b4341,mlse_slice,revB-placed,180.1,0,21.4,,,976
2026-12-22,29b4341,mlse_slice,revB-cts,119.3,0,7.1,,,1065
2026-12-22,29b4341,mlse_slice,revB-groute,126.2,0,12.1,0,,1179
2026-12-22,29b4341,mlse_slice,revB-final,134.7,0,14.6,0,0,1200
2026-12-22,56b57ba,mlse_slice,placed,71.8,0,21.1,,,980
2026-12-22,56b57ba,mlse_slice,cts,55.2,0,8.5,,,1040
2026-12-22,56b57ba,mlse_slice,groute,43.0,0,7.0,0,,1153
2026-12-22,56b57ba,mlse_slice,final,49.6,0,11.3,0,0,1162
2026-12-22,56b57ba,mlse_slice,revB-placed,180.1,0,21.4,,,976
2026-12-22,56b57ba,mlse_slice,revB-cts,119.3,0,7.1,,,1065
2026-12-22,56b57ba,mlse_slice,revB-groute,114.3,0,11.7,0,,1172
2026-12-22,56b57ba,mlse_slice,revB-final,132.1,0,14.1,0,0,1192
2026-12-23,384ffc3,mlse_group,final,47.7,0,13.7,,0,3198
2026-12-23,384ffc3,mlse_window,final,138.8,0,14.8,,0,2312
2026-12-23,384ffc3,mlse_slice,placed,67.1,0,20.0,,,975
2026-12-23,384ffc3,mlse_slice,cts,44.5,0,7.5,,,1057
2026-12-23,384ffc3,mlse_slice,groute,30.7,0,8.2,0,,1155
2026-12-23,384ffc3,mlse_slice,final,39.9,0,11.0,,0,1171
2026-12-23,384ffc3,mlse_group,revB-final,45.4,0,10.2,,0,3181
2026-12-23,384ffc3,mlse_window,revB-final,199.1,0,15.3,,0,2286
2026-12-23,384ffc3,mlse_slice,revB-placed,86.4,0,19.9,,,971
2026-12-23,384ffc3,mlse_slice,revB-cts,81.1,0,8.7,,,1071
2026-12-23,384ffc3,mlse_slice,revB-groute,75.6,0,10.3,0,,1171
2026-12-23,384ffc3,mlse_slice,revB-final,83.3,0,9.3,,0,1191
2026-12-23,822e380,mlse_slice,eco-final,39.9,0,11.2,,0,1171
2026-12-23,822e380,mlse_slice,revB-eco-final,83.3,0,9.3,,0,1191
2026-12-23,909ff96,mlse_window,revB-final,235.6,0,15.3,0,3,
2026-12-23,89d048e,mlse_slice,revB-final,41.3,0,12.8,0,0,
2026-12-23,fdc346e,mlse_group,final,48.5,0,15.2,0,0,3203
2026-12-23,fdc346e,mlse_window,final,178.6,0,12.9,0,0,2309
2026-12-23,fdc346e,mlse_slice,final,101.4,0,13.5,0,0,1175
2026-12-23,fdc346e,mlse_group,revB-final,42.7,0,13.8,0,0,3197
2026-12-23,fdc346e,mlse_window,revB-final,176.3,0,16.4,0,0,2298
2026-12-23,fdc346e,mlse_slice,revB-final,42.3,0,13.0,0,0,1127
2026-12-23,fdc346e,mlse_group,final-timed-at-900mhz,-79.5,,15.0,,,
2026-12-23,71430c7,mlse_group,final-900mhz,32.2,0,10.5,0,0,3184
2026-12-23,71430c7,mlse_window,final-900mhz,137.6,0,8.6,0,0,2273
2026-12-23,71430c7,mlse_slice,final-900mhz,45.2,0,9.7,0,0,1214
2026-12-23,71430c7,mlse_group,revB-final-900mhz,41.8,0,12.2,0,0,3189
2026-12-23,71430c7,mlse_window,revB-final-900mhz,153.4,0,14.9,0,0,2295
2026-12-23,71430c7,mlse_slice,revB-final-900mhz,63.0,0,12.4,0,0,1205
2026-12-24,f7b3d81,mlse_slice,eco-final-900mhz,59.4,0,9.7,0,0,1223
2026-12-24,f7b3d81,mlse_slice,revB-eco-final-900mhz,63.0,0,12.2,0,0,1215
2026-12-24,f7b3d81,mlse_slice,eco-final,198.4,0,9.7,0,0,1223
2026-12-24,f7b3d81,mlse_slice,revB-eco-final,202.0,0,12.2,0,0,1215
2026-12-24,1b487c0,mlse_slice,groute-900mhz,30.5,0,11.9,0,,1118
2026-12-24,1b487c0,mlse_slice,final-900mhz,102.6,0,8.6,0,0,1118
2026-12-24,1b487c0,mlse_slice,revB-groute-900mhz,54.4,0,12.1,0,,1107
2026-12-24,1b487c0,mlse_slice,revB-final-900mhz,101.7,0,8.3,0,0,1107
2026-12-24,a13f087,mlse_slice,groute-900mhz,75.9,0,7.3,0,,1050
2026-12-24,a13f087,mlse_slice,final-900mhz,82.7,0,9.4,0,0,1071
2026-12-24,a13f087,mlse_slice,revB-groute-900mhz,29.9,0,12.1,0,,1095
2026-12-24,a13f087,mlse_slice,revB-final-900mhz,115.7,0,4.6,0,0,1095
2026-12-24,e141935,mlse_group,final-1000mhz,42.8,0,10.3,0,0,3215
2026-12-24,e141935,mlse_group,revB-final-1000mhz,43.9,0,9.9,0,0,3208
2026-12-24,e141935,mlse_window,final-1000mhz,47.8,0,13.6,0,0,2218
2026-12-24,e141935,mlse_window,revB-final-1000mhz,43.7,0,16.9,0,0,2226
2026-12-24,480356c,mlse_slice,final-1000mhz,92.5,0,10.8,0,0,1100
2026-12-24,480356c,mlse_slice,revB-final-1000mhz,99.4,0,7.2,0,0,1118
2026-12-25,2b898fd,mlse_window,final-1000mhz,45.2,0,14.0,0,3,
2026-12-25,44df755,mlse_group,final-1000mhz,42.1,0,13.2,0,0,3213
2026-12-25,44df755,mlse_window,final-1000mhz,35.3,0,10.3,0,0,2201
2026-12-25,44df755,mlse_slice,final-1000mhz,58.2,0,12.3,0,0,1069
2026-12-25,44df755,mlse_group,revB-final-1000mhz,38.0,0,10.5,0,0,3213
2026-12-25,44df755,mlse_window,revB-final-1000mhz,47.0,0,15.4,0,0,2209
2026-12-25,44df755,mlse_slice,revB-final-1000mhz,70.3,0,12.9,0,0,1057
