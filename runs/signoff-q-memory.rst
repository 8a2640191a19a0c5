.. Written by scripts/memory_watch.py during make signoff of run signoff-q (commit f4e5cf1), from build/memory.csv.

======================================
signoff-q: peak memory of every step
======================================

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-23 14:10:52 to 16:44:52 (4621 samples). The machine peaked at 21.72 GB in use of 47.20 GB at 15:56:46.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - gds
     - 0.89
     - 15:41:48
   * - katsura_bf
     - synth
     - 1.35
     - 14:11:36
   * - katsura_bf
     - floorplan
     - 0.30
     - 14:12:12
   * - katsura_bf
     - pdn
     - 0.54
     - 14:12:22
   * - katsura_bf
     - global place
     - 0.75
     - 14:21:06
   * - katsura_bf
     - place
     - 0.48
     - 14:21:28
   * - katsura_bf
     - timing func
     - 0.41
     - 14:21:34
   * - katsura_bf
     - timing scan_shift
     - 0.40
     - 14:21:34
   * - katsura_bf
     - scan stitch
     - 0.67
     - 14:22:02
   * - katsura_bf
     - cts
     - 1.32
     - 14:23:18
   * - katsura_bf
     - global route
     - 1.66
     - 14:52:52
   * - katsura_bf
     - route
     - 4.00
     - 15:04:56
   * - katsura_bf
     - eco extract
     - 0.41
     - 15:28:10
   * - katsura_bf
     - eco clock
     - 5.93
     - 15:10:16
   * - katsura_bf
     - eco shift_hold
     - 5.50
     - 15:14:28
   * - katsura_bf
     - eco antenna
     - 7.06
     - 15:40:12
   * - katsura_bf
     - eco electrical
     - 5.73
     - 15:25:00
   * - katsura_bf
     - finish
     - 1.41
     - 15:41:36
   * - katsura_bf
     - units
     - 1.34
     - 15:42:38
   * - katsura_bf
     - final
     - 0.01
     - 16:28:18
   * - katsura_bf
     - signoff
     - 7.16
     - 16:20:08
   * - katsura_bf
     - check-scan-shift
     - 3.63
     - 15:46:18
   * - katsura_bf
     - check-four-state
     - 2.81
     - 15:46:34
   * - katsura_bf
     - coverage
     - 1.05
     - 16:09:04
   * - katsura_bf
     - design
     - 0.09
     - 16:08:38
   * - katsura_bf
     - gatesim
     - 1.68
     - 16:10:24
   * - katsura_bf
     - layout
     - 0.87
     - 16:08:44
   * - katsura_bf
     - mutants
     - 0.96
     - 16:12:50
   * - katsura_bf
     - netlist
     - 0.52
     - 16:08:52
   * - katsura_bf
     - bench
     - 1.00
     - 16:09:26
   * - katsura_bf
     - decks
     - 1.44
     - 16:09:04
   * - katsura_bf
     - parasitics
     - 1.17
     - 16:09:26
   * - katsura_bf
     - crossings
     - 0.75
     - 16:09:42
   * - katsura_bf
     - activity
     - 1.54
     - 16:12:08
   * - katsura_bf
     - placement
     - 1.61
     - 16:10:04
   * - katsura_bf
     - routing
     - 9.41
     - 16:20:56
   * - katsura_bf
     - rtl
     - 0.37
     - 16:10:14
   * - katsura_bf
     - power
     - 1.37
     - 16:14:40
   * - katsura_bf
     - timing
     - 5.34
     - 16:13:54
   * - katsura_bf
     - grid
     - 0.70
     - 16:13:24
   * - katsura_bf
     - antenna
     - 0.72
     - 16:14:24
   * - katsura_bf
     - macros
     - 0.45
     - 16:14:34
   * - katsura_bf
     - drc
     - 3.95
     - 16:26:10
   * - katsura_bf
     - lvs
     - 2.44
     - 16:19:22
   * - katsura_bf
     - ir
     - 1.57
     - 16:18:36
   * - katsura_bf
     - check-stop-restart
     - 8.88
     - 16:32:44
   * - katsura_bf
     - check-clock-latency
     - 0.96
     - 16:41:38
   * - katsura_bf
     - check-floorplan
     - 0.07
     - 16:41:40
   * - katsura_bf
     - check-power-grid
     - 0.41
     - 16:41:48
   * - katsura_bf
     - check-idle-power
     - 0.85
     - 16:43:56
   * - katsura_bf
     - path-excerpts
     - 3.74
     - 16:44:46
   * - katsura_bf
     - channel-drop
     - 0.12
     - 16:44:50
   * - katsura_bf
     - other
     - 0.02
     - 16:44:50
   * - katsura_bf_h4
     - gds
     - 0.84
     - 15:10:56
   * - katsura_bf_h4
     - synth
     - 1.43
     - 14:11:40
   * - katsura_bf_h4
     - floorplan
     - 0.30
     - 14:12:04
   * - katsura_bf_h4
     - pdn
     - 0.56
     - 14:12:30
   * - katsura_bf_h4
     - global place
     - 0.79
     - 14:21:58
   * - katsura_bf_h4
     - place
     - 0.45
     - 14:22:18
   * - katsura_bf_h4
     - timing func
     - 0.42
     - 14:22:26
   * - katsura_bf_h4
     - timing scan_shift
     - 0.42
     - 14:22:26
   * - katsura_bf_h4
     - scan stitch
     - 0.69
     - 14:22:54
   * - katsura_bf_h4
     - cts
     - 1.37
     - 14:24:12
   * - katsura_bf_h4
     - global route
     - 1.74
     - 14:28:56
   * - katsura_bf_h4
     - route
     - 4.11
     - 14:39:12
   * - katsura_bf_h4
     - eco extract
     - 0.43
     - 14:56:02
   * - katsura_bf_h4
     - eco clock
     - 5.54
     - 14:46:26
   * - katsura_bf_h4
     - eco shift_hold
     - 5.69
     - 14:51:02
   * - katsura_bf_h4
     - eco antenna
     - 6.48
     - 14:55:00
   * - katsura_bf_h4
     - eco electrical
     - 5.82
     - 15:01:12
   * - katsura_bf_h4
     - finish
     - 1.61
     - 15:10:46
   * - katsura_bf_h4
     - units
     - 1.42
     - 15:11:44
   * - katsura_bf_h4
     - check-scan-shift
     - 3.80
     - 15:14:52
   * - katsura_bf_h4
     - final
     - 0.01
     - 16:28:20
   * - katsura_bf_h4
     - signoff
     - 7.86
     - 15:50:36
   * - katsura_bf_h4
     - check-four-state
     - 2.89
     - 15:15:06
   * - katsura_bf_h4
     - check-stop-restart
     - 9.18
     - 15:20:20
   * - katsura_bf_h4
     - check-clock-latency
     - 0.99
     - 15:31:06
   * - katsura_bf_h4
     - check-floorplan
     - 0.15
     - 15:31:10
   * - katsura_bf_h4
     - check-power-grid
     - 0.43
     - 15:31:22
   * - katsura_bf_h4
     - gatesim
     - 1.35
     - 15:47:52
   * - katsura_bf_h4
     - layout
     - 0.89
     - 15:44:22
   * - katsura_bf_h4
     - netlist
     - 0.52
     - 15:44:30
   * - katsura_bf_h4
     - coverage
     - 1.02
     - 15:45:04
   * - katsura_bf_h4
     - design
     - 0.09
     - 15:44:12
   * - katsura_bf_h4
     - mutants
     - 0.96
     - 15:46:24
   * - katsura_bf_h4
     - bench
     - 0.99
     - 15:44:40
   * - katsura_bf_h4
     - decks
     - 1.47
     - 15:44:44
   * - katsura_bf_h4
     - parasitics
     - 0.62
     - 15:46:00
   * - katsura_bf_h4
     - placement
     - 1.65
     - 15:45:26
   * - katsura_bf_h4
     - rtl
     - 0.43
     - 15:45:18
   * - katsura_bf_h4
     - activity
     - 1.62
     - 15:47:18
   * - katsura_bf_h4
     - crossings
     - 0.79
     - 15:47:00
   * - katsura_bf_h4
     - routing
     - 9.74
     - 15:56:46
   * - katsura_bf_h4
     - timing
     - 4.96
     - 15:49:54
   * - katsura_bf_h4
     - antenna
     - 0.74
     - 15:49:10
   * - katsura_bf_h4
     - power
     - 1.42
     - 15:50:30
   * - katsura_bf_h4
     - grid
     - 0.71
     - 15:55:58
   * - katsura_bf_h4
     - drc
     - 4.33
     - 16:06:08
   * - katsura_bf_h4
     - lvs
     - 2.54
     - 15:57:28
   * - katsura_bf_h4
     - macros
     - 0.23
     - 15:58:12
   * - katsura_bf_h4
     - ir
     - 1.38
     - 15:57:18
   * - katsura_bf_h4
     - check-idle-power
     - 0.89
     - 16:30:14
   * - katsura_bf_h4
     - path-excerpts
     - 3.87
     - 16:31:00
   * - katsura_bf_h4
     - channel-drop
     - 0.12
     - 16:31:04
   * - katsura_bf_h4
     - other
     - 0.02
     - 15:31:08
   * - none
     - other
     - 1.33
     - 16:17:08

.. list-table:: Steps running at the machine's peak, 15:56:46
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf_h4
     - routing
     - 9.74
   * - katsura_bf_h4
     - signoff
     - 6.96
   * - katsura_bf_h4
     - lvs
     - 2.37
   * - katsura_bf_h4
     - drc
     - 2.06
   * - none
     - other
     - 0.05
   * - katsura_bf
     - final
     - 0.01
   * - katsura_bf
     - signoff
     - 0.01
   * - katsura_bf
     - other
     - 0.01
   * - katsura_bf_h4
     - other
     - 0.01
