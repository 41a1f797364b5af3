# Release 1.1, the frame status registers, as an ECO on the routed database of release 1.0

include = ["signoff/ijroc.limits.toml", "signoff/ijroc_setup.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/ijroc.v"
def = "build/eco/ijroc.def"
gds = "build/eco/ijroc.gds"

# Size of the change
# The new netlist's cones of the nine changed read-data inputs hold 457 gates and read 345
# registers, and the release netlist's cones of the same inputs 419 gates reading 277. The
# bounds take each side whole with a tenth more for repair buffers, and count every net of
# both sides as rerouted (457 + 345 + 9 new, 419 + 277 old). The runs record derives them.

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 460

[[goal]]
figure = "nets_rerouted"
max = 1650

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[frozen]
start = "build/flow/ijroc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells that the ECO removes are the gates of the register file's read multiplexer, and two buffers that the release's repair put into it, which the new cones leave without a load"
except = [
    "fanout10398", "fanout9481", "u_core.u_config_registers._2273_",
    "u_core.u_config_registers._2281_", "u_core.u_config_registers._2288_",
    "u_core.u_config_registers._2289_", "u_core.u_config_registers._2290_",
    "u_core.u_config_registers._2291_", "u_core.u_config_registers._2294_",
    "u_core.u_config_registers._2300_", "u_core.u_config_registers._2301_",
    "u_core.u_config_registers._2317_", "u_core.u_config_registers._2318_",
    "u_core.u_config_registers._2319_", "u_core.u_config_registers._2329_",
    "u_core.u_config_registers._2333_", "u_core.u_config_registers._2345_",
    "u_core.u_config_registers._2346_", "u_core.u_config_registers._2347_",
    "u_core.u_config_registers._2352_", "u_core.u_config_registers._2353_",
    "u_core.u_config_registers._2362_", "u_core.u_config_registers._2363_",
    "u_core.u_config_registers._2367_", "u_core.u_config_registers._2368_",
    "u_core.u_config_registers._2369_", "u_core.u_config_registers._2370_",
    "u_core.u_config_registers._2371_", "u_core.u_config_registers._2372_",
    "u_core.u_config_registers._2373_", "u_core.u_config_registers._2374_",
    "u_core.u_config_registers._2375_", "u_core.u_config_registers._2378_",
    "u_core.u_config_registers._2379_", "u_core.u_config_registers._2380_",
    "u_core.u_config_registers._2381_", "u_core.u_config_registers._2382_",
    "u_core.u_config_registers._2383_", "u_core.u_config_registers._2384_",
    "u_core.u_config_registers._2388_", "u_core.u_config_registers._2390_",
    "u_core.u_config_registers._2391_", "u_core.u_config_registers._2392_",
    "u_core.u_config_registers._2394_", "u_core.u_config_registers._2395_",
    "u_core.u_config_registers._2396_", "u_core.u_config_registers._2397_",
    "u_core.u_config_registers._2398_", "u_core.u_config_registers._2401_",
    "u_core.u_config_registers._2402_", "u_core.u_config_registers._2403_",
    "u_core.u_config_registers._2405_", "u_core.u_config_registers._2406_",
    "u_core.u_config_registers._2407_", "u_core.u_config_registers._2408_",
    "u_core.u_config_registers._2410_", "u_core.u_config_registers._2411_",
    "u_core.u_config_registers._2412_", "u_core.u_config_registers._2413_",
    "u_core.u_config_registers._2414_", "u_core.u_config_registers._2417_",
    "u_core.u_config_registers._2419_", "u_core.u_config_registers._2420_",
    "u_core.u_config_registers._2421_", "u_core.u_config_registers._2422_",
    "u_core.u_config_registers._2423_", "u_core.u_config_registers._2424_",
    "u_core.u_config_registers._2427_", "u_core.u_config_registers._2428_",
    "u_core.u_config_registers._2429_", "u_core.u_config_registers._2430_",
    "u_core.u_config_registers._2434_", "u_core.u_config_registers._2435_",
    "u_core.u_config_registers._2437_", "u_core.u_config_registers._2438_",
    "u_core.u_config_registers._2439_", "u_core.u_config_registers._2440_",
    "u_core.u_config_registers._2441_", "u_core.u_config_registers._2444_",
    "u_core.u_config_registers._2445_", "u_core.u_config_registers._2446_",
    "u_core.u_config_registers._2447_", "u_core.u_config_registers._2448_",
    "u_core.u_config_registers._2449_", "u_core.u_config_registers._2450_",
    "u_core.u_config_registers._2452_", "u_core.u_config_registers._2453_",
    "u_core.u_config_registers._2454_", "u_core.u_config_registers._2456_",
    "u_core.u_config_registers._2457_", "u_core.u_config_registers._2458_",
    "u_core.u_config_registers._2460_", "u_core.u_config_registers._2461_",
    "u_core.u_config_registers._2462_", "u_core.u_config_registers._2464_",
    "u_core.u_config_registers._2465_", "u_core.u_config_registers._2466_",
    "u_core.u_config_registers._2467_", "u_core.u_config_registers._2468_",
    "u_core.u_config_registers._2470_", "u_core.u_config_registers._2471_",
    "u_core.u_config_registers._2472_", "u_core.u_config_registers._2473_",
    "u_core.u_config_registers._2487_", "u_core.u_config_registers._2492_",
    "u_core.u_config_registers._2495_", "u_core.u_config_registers._2496_",
    "u_core.u_config_registers._2497_", "u_core.u_config_registers._2498_",
    "u_core.u_config_registers._2501_", "u_core.u_config_registers._2506_",
    "u_core.u_config_registers._2507_", "u_core.u_config_registers._2509_",
    "u_core.u_config_registers._2511_", "u_core.u_config_registers._2523_",
    "u_core.u_config_registers._2525_", "u_core.u_config_registers._2526_",
    "u_core.u_config_registers._2527_", "u_core.u_config_registers._2528_",
    "u_core.u_config_registers._2529_", "u_core.u_config_registers._2530_",
    "u_core.u_config_registers._2531_", "u_core.u_config_registers._2533_",
    "u_core.u_config_registers._2534_", "u_core.u_config_registers._2536_",
    "u_core.u_config_registers._2538_", "u_core.u_config_registers._2539_",
    "u_core.u_config_registers._2544_", "u_core.u_config_registers._2545_",
    "u_core.u_config_registers._2547_", "u_core.u_config_registers._2548_",
    "u_core.u_config_registers._2549_", "u_core.u_config_registers._2550_",
    "u_core.u_config_registers._2551_", "u_core.u_config_registers._2552_",
    "u_core.u_config_registers._2553_", "u_core.u_config_registers._2555_",
    "u_core.u_config_registers._2560_", "u_core.u_config_registers._2561_",
    "u_core.u_config_registers._2562_", "u_core.u_config_registers._2563_",
    "u_core.u_config_registers._2564_", "u_core.u_config_registers._2565_",
    "u_core.u_config_registers._2566_", "u_core.u_config_registers._2567_",
    "u_core.u_config_registers._2568_", "u_core.u_config_registers._2570_"
]
