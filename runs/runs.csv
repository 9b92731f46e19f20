level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,wall_s
icp_tile,synth,,,,,,3889.0,07481f9,
icp_tile,floorplan,,,,,,4288.4,07481f9,
icp_tile,place,21.7,0.0,-8.3,,,5175.8,07481f9,
icp_tile,synth,,,,,,3045.9,984881e,
icp_tile,floorplan,,,,,,3340.8,984881e,
icp_tile,place,9.2,0.0,-4.4,0,,4052.7,984881e,
icp_tile,cts,-2.8,-4.1,7.9,,,4241.8,8ead514,
icp_top,synth,,,,,,6750.6,cbb1177,
icp_top,floorplan,,,,,,7464.9,cbb1177,
icp_top,place,-1023.8,-1159230.9,9.4,,,8733.1,cbb1177,
icp_tile,cts,1.5,0.0,8.1,,,4230.3,75071bf,
icp_tile,route,2.1,0.0,10.0,,1,4239.9,75071bf,
icp_tile,final,-5.6,-59.8,6.8,,1,4239.9,75071bf,
icp_top,synth,,,,,,6627.7,73032cf,
icp_top,floorplan,,,,,,7357.5,73032cf,
icp_top,place,-427.0,-12317.5,8.7,,,8600.4,73032cf,
icp_top,synth,,,,,,6589.7,2febede,
icp_top,floorplan,,,,,,7333.0,2febede,
icp_top,place,-197.4,-7019.9,8.8,,,8593.3,2febede,
icp_top,synth,,,,,,6589.7,7013150,
icp_top,floorplan,,,,,,7333.0,7013150,
icp_top,place,5.1,0.0,8.8,,,8599.3,7013150,
icp_tile,synth,,,,,,3048.9,e05a6b9,
icp_tile,floorplan,,,,,,3343.7,e05a6b9,
icp_tile,place,3.0,0.0,-4.8,0,,4058.2,e05a6b9,
icp_tile,cts,13.7,0.0,8.1,,,4246.2,e05a6b9,
icp_tile,route,16.3,0.0,10.1,,0,4252.5,e05a6b9,
icp_tile,final,20.0,0.0,7.5,,0,4252.5,e05a6b9,
icp_top,place,-29.8,-29.8,8.8,,,8600.8,dfa4c47,
icp_top,cts,7.9,0.0,-1.9,,,9476.7,dfa4c47,
icp_top,global_route,,,,247908,,9476.7,dfa4c47,
icp_top,cts,11.6,0.0,-26.7,,,9494.4,62bf309,
icp_top,global_route,,,,136650,,9494.4,62bf309,
icp_top,place,-47.2,-47.2,8.3,,,8947.0,bc51291,
icp_top,cts,-7.7,-19.7,4.5,,,9814.1,bc51291,
icp_top,global_route,,,,696,,9814.1,bc51291,
icp_top,grt,-6.7,-27.9,10.0,681,,9893.8,da9dae2,
icp_top,place,-43.7,-43.7,9.2,,,8947.2,47b483e,
icp_top,cts,17.8,0.0,6.5,,,9803.6,47b483e,
icp_top,grt,,,,88,,9803.6,47b483e,
icp_top,place,-48.6,-48.6,8.8,,,8940.3,6148547,
icp_top,cts,16.1,0.0,-7.0,,,9800.2,6148547,
icp_top,grt,-1.9,-2.0,-13.3,15,,9856.8,6148547,
icp_top,route,-1.9,-2.0,-13.3,,47379,9856.8,6148547,
icp_top,eco,-50.4,-178.5,-5.7,,47379,9856.8,6148547,
icp_top,final,-50.4,-178.5,-5.7,,47379,9856.8,6148547,
icp_tile,synth,,,,,,3048.9,4c85a7f,
icp_tile,floorplan,,,,,,3342.4,4c85a7f,
icp_tile,place,28.7,0.0,-4.2,317,,4061.5,4c85a7f,
icp_tile,cts,21.6,0.0,7.2,,,4250.4,4c85a7f,
icp_tile,route,15.8,0.0,10.0,,0,4266.3,4c85a7f,
icp_tile,final,8.9,0.0,5.0,,0,4266.3,4c85a7f,
icp_tile,synth,,,,,,3048.9,613060e,20
icp_tile,floorplan,,,,,,3342.4,613060e,17
icp_tile,place,28.7,0.0,-4.2,317,,4061.5,613060e,501
icp_tile,cts,21.6,0.0,7.2,,,4250.4,613060e,76
icp_tile,route,15.8,0.0,10.0,,0,4266.8,613060e,1548
icp_tile,final,4.6,0.0,5.5,,0,4266.8,613060e,75
icp_top,synth,,,,,,6818.7,ea87c75,51
icp_top,floorplan,,,,,,7579.4,ea87c75,15
icp_top,place,-66.8,-256.3,8.5,,,8830.9,ea87c75,814
icp_top,cts,-17.3,-27.3,7.6,,,9414.8,ea87c75,840
icp_top,grt,-194.9,-598.2,-75.4,0,,9478.2,ea87c75,744
icp_top,route,-194.9,-598.2,-75.4,,53196,9478.2,ea87c75,1750
icp_top,eco,-104.7,-1127.8,-70.3,,53196,9478.2,ea87c75,90
icp_top,final,-104.7,-1127.8,-70.3,,53196,9478.2,ea87c75,170
icp_top,floorplan,,,,,,7583.2,5209628,13
icp_top,place,-99.4,-689.2,7.2,,,8851.4,5209628,574
icp_top,cts,-6.3,-6.3,8.9,,,9330.4,5209628,308
icp_top,grt,-42.9,-274.0,-18.6,0,,9381.6,5209628,247
icp_top,route,-42.9,-274.0,-18.6,,4241,9381.6,5209628,14800
icp_top,floorplan,,,,,,7583.2,3fa7988,13
icp_top,place,-21.0,-51.4,8.2,,,8563.7,3fa7988,675
icp_top,cts,20.7,0.0,8.4,,,9013.7,3fa7988,288
icp_top,grt,-15.4,-15.4,-15.7,0,,9068.6,3fa7988,546
icp_top,route,-15.4,-15.4,-15.7,,49957,9068.6,3fa7988,4300
icp_tile,synth,,,,,,3048.9,d8ce182,24
icp_tile,floorplan,,,,,,3342.4,d8ce182,15
icp_tile,place,28.7,0.0,-4.2,325,,4061.5,d8ce182,490
icp_tile,cts,21.6,0.0,7.2,,,4250.4,d8ce182,77
icp_tile,route,16.4,0.0,10.0,,0,4260.9,d8ce182,2804
icp_tile,final,1.3,0.0,7.4,,0,4260.9,d8ce182,79
icp_top,floorplan,,,,,,7583.2,9c71c94,18
icp_top,place,-99.4,-688.8,7.2,,,8874.2,9c71c94,1118
icp_top,cts,-5.8,-5.8,7.2,,,9351.1,9c71c94,501
icp_top,grt,-33.2,-134.6,-32.6,0,,9404.8,9c71c94,437
icp_top,route,-33.2,-134.6,-32.6,,4567,9404.8,9c71c94,7830
icp_top,place,-54.3,-263.6,6.8,,,8938.6,4149da2,1416
icp_top,cts,10.4,0.0,7.1,,,9426.1,4149da2,487
icp_top,grt,-21.8,-59.6,-1.9,0,,9475.6,4149da2,427
icp_top,route,-21.8,-59.6,-1.9,,45,9475.6,9c1d730,8986
icp_top,eco,-14.1,-80.6,5.2,,3,,19b3c54,
icp_top,eco,-31.3,-52.1,5.3,,2,9492.7,324fcfa,5846
icp_top,final,-31.3,-52.1,5.3,,2,9492.7,324fcfa,335
icp_top,synth,,,,,,6815.8,7eafd47,72
icp_top,floorplan,,,,,,7580.2,7eafd47,24
icp_top,place,-109.0,-742.8,7.3,,,8976.5,7eafd47,2082
icp_top,place,-19.3,-39.1,4.0,,,8194.0,ced23b6,2034
icp_top,cts,18.6,0.0,6.1,,,8664.3,ffad378,370
icp_top,grt,-1.3,-1.3,-21.4,0,,8747.8,ffad378,403
icp_top,route,-1.3,-1.3,-21.4,,0,8747.8,ffad378,4556
icp_top,eco,11.6,0.0,4.4,,0,8772.9,ffad378,4721
icp_top,eco2,,,,,0,8772.9,ffad378,25
icp_top,final,11.6,0.0,4.4,,0,8772.9,ffad378,246
icp_top,eco,10.6,0.0,3.1,,0,8818.6,9b7b2c6,4299
icp_top,eco2,,,,,0,8818.6,9b7b2c6,19
icp_top,final,10.6,0.0,3.1,,0,8818.6,9b7b2c6,260
icp_top,eco,11.4,0.0,3.1,,0,8818.6,434580f,5557
icp_top,eco2,,,,,0,8818.6,434580f,27
icp_top,final,11.4,0.0,3.1,,0,8818.6,434580f,317
icp_tile,synth,,,,,,3048.9,3dc4e27,33
icp_tile,floorplan,,,,,,3342.4,3dc4e27,20
icp_tile,place,28.7,0.0,-4.2,325,,4061.5,3dc4e27,552
icp_tile,cts,21.6,0.0,7.2,,,4250.4,3dc4e27,95
icp_tile,route,16.4,0.0,10.0,,0,4260.9,3dc4e27,2631
icp_tile,final,1.3,0.0,7.4,,0,4260.9,3dc4e27,70
icp_top,synth,,,,,,6815.8,3dc4e27,72
icp_top,floorplan,,,,,,7580.2,3dc4e27,15
icp_top,place,-19.3,-39.1,4.0,,,8194.0,3dc4e27,1534
icp_top,cts,18.6,0.0,6.1,,,8664.3,3dc4e27,341
icp_top,grt,-1.3,-1.3,-21.4,0,,8747.8,3dc4e27,458
icp_top,route,-1.3,-1.3,-21.4,,0,8747.8,3dc4e27,4263
icp_top,eco,11.4,0.0,3.1,,0,8818.6,3dc4e27,4007
icp_top,eco2,,,,,0,8818.6,3dc4e27,22
icp_top,final,11.4,0.0,3.1,,0,8818.6,3dc4e27,248
icp_tile,synth,,,,,,3048.9,2233c2f,25
icp_tile,floorplan,,,,,,3342.4,2233c2f,33
icp_tile,place,28.7,0.0,-4.2,325,,4061.5,2233c2f,497
icp_tile,cts,21.6,0.0,7.2,,,4250.4,2233c2f,84
icp_tile,route,16.4,0.0,10.0,,0,4260.9,2233c2f,2384
icp_tile,final,1.3,0.0,7.4,,0,4260.9,2233c2f,64
icp_top,synth,,,,,,6815.8,2233c2f,66
icp_top,floorplan,,,,,,7580.2,2233c2f,15
icp_top,place,-19.3,-39.1,4.0,,,8194.0,2233c2f,1297
icp_top,cts,18.6,0.0,4.5,,,8668.9,2233c2f,314
icp_top,grt,-4.9,-6.6,-22.0,0,,8758.4,2233c2f,394
icp_top,route,-4.9,-6.6,-22.0,,0,8758.4,2233c2f,5166
icp_top,eco,,,,,,,2233c2f,859
icp_top,eco,10.0,0.0,3.8,,3899,8828.3,9ceb46f,4604
icp_tile,synth,,,,,,3048.9,7c9c836,21
icp_tile,floorplan,,,,,,3342.4,7c9c836,19
icp_tile,place,28.7,0.0,-4.2,325,,4061.5,7c9c836,526
icp_tile,cts,21.6,0.0,7.2,,,4250.4,7c9c836,70
icp_tile,route,16.4,0.0,10.0,,0,4260.9,7c9c836,2786
icp_tile,final,1.3,0.0,7.4,,0,4260.9,7c9c836,77
icp_top,synth,,,,,,6813.3,fd708e9,73
icp_top,floorplan,,,,,,7577.7,fd708e9,21
icp_top,place,-41.0,-217.8,4.4,,,8198.0,fd708e9,1543
icp_top,cts,17.6,0.0,6.4,,,8628.8,fd708e9,391
icp_top,grt,-0.8,-1.1,-0.6,0,,8698.7,fd708e9,429
icp_top,route,-0.8,-1.1,-0.6,,0,8698.7,fd708e9,3977
icp_top,eco,11.0,0.0,-2.2,,0,8763.8,fd708e9,5198
icp_top,eco2,,,,,0,8763.8,fd708e9,34
icp_top,final,11.0,0.0,-2.2,,0,8763.8,fd708e9,268
icp_top,eco,9.2,0.0,4.9,,0,8763.5,3577f77,4812
icp_top,eco2,,,,,0,8763.5,3577f77,37
icp_top,final,9.2,0.0,4.9,,0,8763.5,3577f77,309
icp_top,eco2,,,,,0,8764.4,e13f9a2,2171
icp_top,final,9.0,0.0,4.9,,0,8764.4,e13f9a2,317
icp_tile,synth,,,,,,3048.9,8a3d295,23
icp_tile,floorplan,,,,,,3342.4,8a3d295,22
icp_tile,place,28.7,0.0,-4.2,325,,4061.5,8a3d295,585
icp_tile,cts,21.6,0.0,7.2,,,4250.4,8a3d295,78
icp_tile,route,16.4,0.0,10.0,,0,4260.9,8a3d295,2787
icp_tile,final,1.3,0.0,7.4,,0,4260.9,8a3d295,93
icp_top,synth,,,,,,6813.3,8a3d295,47
icp_top,floorplan,,,,,,7577.7,8a3d295,16
icp_top,place,-41.0,-217.8,4.4,,,8198.0,8a3d295,1451
icp_top,cts,17.6,0.0,6.4,,,8628.8,8a3d295,310
icp_top,grt,1.1,0.0,-5.0,0,,8683.4,8a3d295,324
icp_top,route,1.1,0.0,-5.0,,0,8683.4,8a3d295,4860
icp_top,eco,16.5,0.0,5.1,,0,8750.0,8a3d295,6372
icp_top,eco2,,,,,0,8750.4,8a3d295,2187
icp_top,final,16.5,0.0,5.1,,0,8750.4,8a3d295,165
icp_top,eco,15.9,0.0,5.2,,0,8747.8,8cfe720,5681
icp_top,eco2,,,,,0,8748.3,8cfe720,1950
icp_top,final,15.9,0.0,5.2,,0,8748.3,8cfe720,184
icp_tile,synth,,,,,,3048.9,2f9cd67,20
icp_tile,floorplan,,,,,,3342.4,2f9cd67,18
icp_tile,place,28.7,0.0,-4.2,325,,4061.5,2f9cd67,479
icp_tile,cts,21.6,0.0,7.2,,,4250.4,2f9cd67,65
icp_tile,route,26.0,0.0,10.0,,0,4262.1,2f9cd67,2302
icp_tile,final,13.6,0.0,6.7,,0,4262.1,2f9cd67,62
icp_tile,final,13.6,0.0,6.7,,0,4262.1,6111d14,73
icp_tile,route,26.0,0.0,10.0,,0,4262.1,888a4dd,5172
icp_tile,final,13.6,0.0,6.7,,0,4262.1,888a4dd,76
icp_top,route,1.2,0.0,-9.5,,0,8715.0,888a4dd,4869
icp_tile,synth,,,,,,3048.9,c0b56f3,15
icp_tile,floorplan,,,,,,3342.4,c0b56f3,15
icp_tile,place,28.7,0.0,-4.2,325,,4061.5,c0b56f3,376
icp_tile,cts,21.6,0.0,7.2,,,4250.4,c0b56f3,60
icp_tile,route,26.0,0.0,10.0,,0,4262.1,c0b56f3,1883
icp_tile,final,13.6,0.0,6.7,,0,4262.1,c0b56f3,60
icp_top,synth,,,,,,6813.3,c0b56f3,38
icp_top,floorplan,,,,,,7577.7,c0b56f3,13
icp_top,place,-16.4,-46.6,4.5,,,8199.6,c0b56f3,1459
icp_top,cts,16.4,0.0,7.1,,,8658.4,c0b56f3,274
icp_top,grt,1.2,0.0,-9.5,0,,8715.0,c0b56f3,292
icp_top,route,1.2,0.0,-9.5,,0,8715.0,c0b56f3,4178
icp_top,eco,7.6,0.0,-7.8,,2,8776.7,c0b56f3,4646
icp_top,eco2,,,,,0,8782.6,c0b56f3,3117
icp_top,final,7.1,0.0,5.1,,0,8782.6,c0b56f3,174
