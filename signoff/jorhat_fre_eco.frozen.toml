# written by flow/eco_frozen.py from the ECO's cell report (make eco-frozen); make check-eco-frozen
# compares it with the report of the current build
[frozen]
start = "build/jorhat_fre/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the start cells removed by the ECO are the old cones of the changed base-layer endpoints, swept once their endpoints moved to the new cones, with the repair and hold buffers that stood on them"
except = [
  "g_lane[0].u_reshape/_405_",
  "g_lane[0].u_reshape/_407_",
  "g_lane[0].u_reshape/_408_",
  "g_lane[0].u_reshape/_409_",
  "g_lane[0].u_reshape/_410_",
  "g_lane[0].u_reshape/_411_",
  "g_lane[0].u_reshape/_412_",
  "g_lane[0].u_reshape/_413_",
  "g_lane[0].u_reshape/_414_",
  "g_lane[0].u_reshape/_415_",
  "g_lane[0].u_reshape/_416_",
  "g_lane[0].u_reshape/_417_",
  "g_lane[0].u_reshape/_418_",
  "g_lane[0].u_reshape/_419_",
  "g_lane[0].u_reshape/_420_",
  "g_lane[0].u_reshape/_421_",
  "g_lane[0].u_reshape/_422_",
  "g_lane[0].u_reshape/_423_",
  "g_lane[0].u_reshape/_424_",
  "g_lane[0].u_reshape/_425_",
  "g_lane[1].u_reshape/_405_",
  "g_lane[1].u_reshape/_407_",
  "g_lane[1].u_reshape/_408_",
  "g_lane[1].u_reshape/_409_",
  "g_lane[1].u_reshape/_410_",
  "g_lane[1].u_reshape/_411_",
  "g_lane[1].u_reshape/_412_",
  "g_lane[1].u_reshape/_413_",
  "g_lane[1].u_reshape/_414_",
  "g_lane[1].u_reshape/_415_",
  "g_lane[1].u_reshape/_416_",
  "g_lane[1].u_reshape/_417_",
  "g_lane[1].u_reshape/_418_",
  "g_lane[1].u_reshape/_419_",
  "g_lane[1].u_reshape/_420_",
  "g_lane[1].u_reshape/_421_",
  "g_lane[1].u_reshape/_422_",
  "g_lane[1].u_reshape/_423_",
  "g_lane[1].u_reshape/_424_",
  "g_lane[1].u_reshape/_425_",
  "place2257",
  "place2258",
  "place2259",
  "place2270",
  "u_chroma_scale/_2406_",
  "u_chroma_scale/_2407_",
  "u_chroma_scale/_2408_",
  "u_chroma_scale/_2409_",
  "u_chroma_scale/_2410_",
  "u_chroma_scale/_2411_",
  "u_chroma_scale/_2412_",
  "u_chroma_scale/_2413_",
  "u_chroma_scale/_2414_",
  "u_chroma_scale/_2415_",
  "u_chroma_scale/_2416_",
  "u_chroma_scale/_2417_",
  "u_chroma_scale/_2418_",
  "u_chroma_scale/_2419_",
  "u_chroma_scale/_2427_",
  "u_chroma_scale/_2428_",
  "u_chroma_scale/_2429_",
  "u_chroma_scale/_2430_",
  "u_chroma_scale/_2431_",
  "u_chroma_scale/_2432_",
  "u_chroma_scale/_2433_",
  "u_chroma_scale/_2434_",
  "u_chroma_scale/_2435_",
  "u_chroma_scale/_2436_",
  "u_chroma_scale/_2437_",
  "u_chroma_scale/_2438_",
  "u_chroma_scale/_2439_",
  "u_chroma_scale/_2440_",
]
