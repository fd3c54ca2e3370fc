run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct,commit
s01,zc_slice,synthesis LANES=32,-512,,,,,84764,11968,,0b36766
s02,zc_slice,synthesis LANES=16,-445,,,,,81580,11554,,0b36766
p01,zc_slice,detailed placement,-229.3,-334267,,,,,,,0b36766
p02,zc_slice,detailed placement,-119.8,-94486,17.7,,,101600,15246,66.29,0b36766
p03,zc_slice,detailed placement,-5.9,-21.5,17.7,,,100759,15164,66.05,6a8f6dd
s03,zc_slice,synthesis LANES=32,-491,,,,,90760,12700,,64aa6c9
p04,zc_slice,detailed placement,6.4,0,17.9,,,107280,15987,65.85,ea489c7
s04,zc_slice,synthesis LANES=32 with inferred clock gates,,,,,,85419,12538,,8db8b3a
p05,zc_slice,detailed placement,25.6,0,,,,100228,15408,65.05,8db8b3a
