.. Written by scripts/memory_watch.py during make signoff of run signoff-v (commit dfae475), from build/memory.csv.

======================================
signoff-v: peak memory of every step
======================================

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-24 11:59:00 to 14:16:28 (4125 samples). The machine peaked at 20.38 GB in use of 47.19 GB at 13:53:22.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - gds
     - 0.89
     - 12:45:00
   * - katsura_bf
     - synth
     - 0.01
     - 11:59:02
   * - katsura_bf
     - route
     - 3.99
     - 12:07:14
   * - katsura_bf
     - eco extract
     - 0.41
     - 12:39:50
   * - katsura_bf
     - eco clock
     - 5.43
     - 12:20:34
   * - katsura_bf
     - eco shift_hold
     - 5.33
     - 12:24:40
   * - katsura_bf
     - eco antenna
     - 6.88
     - 12:32:04
   * - katsura_bf
     - eco electrical
     - 5.52
     - 12:37:00
   * - katsura_bf
     - finish
     - 1.40
     - 12:44:50
   * - katsura_bf
     - units
     - 1.34
     - 12:45:46
   * - katsura_bf
     - check-scan-shift
     - 3.62
     - 12:49:12
   * - katsura_bf
     - final
     - 0.01
     - 13:57:36
   * - katsura_bf
     - signoff
     - 6.80
     - 13:19:44
   * - katsura_bf
     - check-four-state
     - 2.84
     - 12:49:30
   * - katsura_bf
     - check-stop-restart
     - 8.88
     - 12:54:44
   * - katsura_bf
     - check-clock-latency
     - 0.95
     - 13:04:22
   * - katsura_bf
     - check-floorplan
     - 0.11
     - 13:04:24
   * - katsura_bf
     - check-power-grid
     - 0.42
     - 13:04:32
   * - katsura_bf
     - coverage
     - 1.35
     - 13:08:08
   * - katsura_bf
     - design
     - 0.09
     - 13:06:12
   * - katsura_bf
     - gatesim
     - 1.58
     - 13:09:22
   * - katsura_bf
     - layout
     - 0.87
     - 13:06:18
   * - katsura_bf
     - mutants
     - 1.24
     - 13:23:20
   * - katsura_bf
     - netlist
     - 0.53
     - 13:06:26
   * - katsura_bf
     - bench
     - 1.27
     - 13:16:24
   * - katsura_bf
     - decks
     - 1.47
     - 13:06:36
   * - katsura_bf
     - activity
     - 1.93
     - 13:11:28
   * - katsura_bf
     - parasitics
     - 1.15
     - 13:08:58
   * - katsura_bf
     - routing
     - 9.33
     - 13:27:16
   * - katsura_bf
     - crossings
     - 0.75
     - 13:20:42
   * - katsura_bf
     - rtl
     - 0.38
     - 13:13:22
   * - katsura_bf
     - timing
     - 4.93
     - 13:14:12
   * - katsura_bf
     - power
     - 1.35
     - 13:25:22
   * - katsura_bf
     - lvs
     - 2.43
     - 13:18:50
   * - katsura_bf
     - placement
     - 1.61
     - 13:14:28
   * - katsura_bf
     - drc
     - 3.98
     - 13:28:54
   * - katsura_bf
     - antenna
     - 0.72
     - 13:21:34
   * - katsura_bf
     - grid
     - 0.70
     - 13:26:36
   * - katsura_bf
     - ir
     - 1.35
     - 13:26:52
   * - katsura_bf
     - macros
     - 0.27
     - 13:27:32
   * - katsura_bf
     - check-idle-power
     - 0.85
     - 13:59:54
   * - katsura_bf
     - path-excerpts
     - 3.72
     - 14:00:14
   * - katsura_bf
     - channel-drop
     - 0.16
     - 14:00:18
   * - katsura_bf
     - other
     - 0.02
     - 13:04:26
   * - katsura_bf_h4
     - floorplan
     - 0.31
     - 11:59:24
   * - katsura_bf_h4
     - gds
     - 0.91
     - 13:03:56
   * - katsura_bf_h4
     - synth
     - 0.01
     - 11:59:02
   * - katsura_bf_h4
     - pdn
     - 0.56
     - 11:59:44
   * - katsura_bf_h4
     - global place
     - 0.79
     - 12:14:06
   * - katsura_bf_h4
     - place
     - 0.44
     - 12:14:44
   * - katsura_bf_h4
     - timing func
     - 0.42
     - 12:14:56
   * - katsura_bf_h4
     - timing scan_shift
     - 0.42
     - 12:14:56
   * - katsura_bf_h4
     - scan stitch
     - 0.69
     - 12:15:34
   * - katsura_bf_h4
     - cts
     - 1.36
     - 12:16:58
   * - katsura_bf_h4
     - global route
     - 1.70
     - 12:23:56
   * - katsura_bf_h4
     - route
     - 4.09
     - 12:36:38
   * - katsura_bf_h4
     - eco extract
     - 0.42
     - 12:58:46
   * - katsura_bf_h4
     - eco clock
     - 6.36
     - 12:42:08
   * - katsura_bf_h4
     - eco shift_hold
     - 5.69
     - 13:02:34
   * - katsura_bf_h4
     - eco antenna
     - 6.44
     - 12:50:40
   * - katsura_bf_h4
     - eco electrical
     - 5.81
     - 12:56:58
   * - katsura_bf_h4
     - finish
     - 1.44
     - 13:03:46
   * - katsura_bf_h4
     - units
     - 1.42
     - 13:04:46
   * - katsura_bf_h4
     - final
     - 0.01
     - 13:57:32
   * - katsura_bf_h4
     - signoff
     - 7.17
     - 13:43:38
   * - katsura_bf_h4
     - check-scan-shift
     - 3.67
     - 13:08:10
   * - katsura_bf_h4
     - check-four-state
     - 2.93
     - 13:08:26
   * - katsura_bf_h4
     - gatesim
     - 1.57
     - 13:36:12
   * - katsura_bf_h4
     - layout
     - 0.89
     - 13:31:10
   * - katsura_bf_h4
     - netlist
     - 0.56
     - 13:31:18
   * - katsura_bf_h4
     - coverage
     - 1.35
     - 13:33:08
   * - katsura_bf_h4
     - design
     - 0.10
     - 13:31:04
   * - katsura_bf_h4
     - mutants
     - 1.24
     - 13:46:30
   * - katsura_bf_h4
     - bench
     - 1.23
     - 13:35:42
   * - katsura_bf_h4
     - decks
     - 1.54
     - 13:31:30
   * - katsura_bf_h4
     - parasitics
     - 1.81
     - 13:33:40
   * - katsura_bf_h4
     - routing
     - 9.66
     - 13:53:26
   * - katsura_bf_h4
     - crossings
     - 0.76
     - 13:34:02
   * - katsura_bf_h4
     - placement
     - 1.68
     - 13:34:04
   * - katsura_bf_h4
     - timing
     - 4.76
     - 13:47:48
   * - katsura_bf_h4
     - lvs
     - 2.52
     - 13:42:48
   * - katsura_bf_h4
     - rtl
     - 0.41
     - 13:48:38
   * - katsura_bf_h4
     - activity
     - 1.90
     - 13:40:54
   * - katsura_bf_h4
     - drc
     - 4.13
     - 13:55:10
   * - katsura_bf_h4
     - grid
     - 0.72
     - 13:48:12
   * - katsura_bf_h4
     - power
     - 1.41
     - 13:44:46
   * - katsura_bf_h4
     - antenna
     - 0.74
     - 13:44:04
   * - katsura_bf_h4
     - macros
     - 0.45
     - 13:49:18
   * - katsura_bf_h4
     - ir
     - 1.60
     - 13:51:30
   * - katsura_bf_h4
     - check-stop-restart
     - 9.15
     - 14:02:48
   * - katsura_bf_h4
     - check-clock-latency
     - 0.98
     - 14:13:20
   * - katsura_bf_h4
     - check-floorplan
     - 0.15
     - 14:13:24
   * - katsura_bf_h4
     - check-power-grid
     - 0.44
     - 14:13:30
   * - katsura_bf_h4
     - check-idle-power
     - 0.88
     - 14:15:36
   * - katsura_bf_h4
     - path-excerpts
     - 3.85
     - 14:16:22
   * - katsura_bf_h4
     - channel-drop
     - 0.16
     - 14:16:26
   * - katsura_bf_h4
     - other
     - 0.02
     - 14:16:04
   * - none
     - other
     - 4.89
     - 12:03:46

.. list-table:: Steps running at the machine's peak, 13:53:22
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf_h4
     - routing
     - 9.57
   * - katsura_bf_h4
     - signoff
     - 6.45
   * - katsura_bf_h4
     - drc
     - 3.86
   * - none
     - other
     - 0.05
   * - katsura_bf_h4
     - final
     - 0.01
   * - katsura_bf
     - final
     - 0.01
   * - katsura_bf_h4
     - other
     - 0.01
   * - katsura_bf
     - other
     - 0.01
