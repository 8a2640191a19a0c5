.. Written by scripts/memory_watch.py during make signoff of run signoff-h (commit b882060), from build/memory.csv.

======================================
signoff-h: peak memory of every step
======================================

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-22 00:28:50 to 03:35:02 (5587 samples). The machine peaked at 42.61 GB in use of 47.20 GB at 02:55:24.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - synth
     - 1.35
     - 00:30:24
   * - katsura_bf
     - floorplan
     - 0.31
     - 00:31:48
   * - katsura_bf
     - pdn
     - 0.54
     - 00:32:08
   * - katsura_bf
     - global place
     - 0.74
     - 00:50:38
   * - katsura_bf
     - place
     - 0.45
     - 00:51:34
   * - katsura_bf
     - timing func
     - 0.39
     - 00:51:54
   * - katsura_bf
     - timing scan_shift
     - 0.39
     - 00:51:52
   * - katsura_bf
     - scan stitch
     - 0.65
     - 00:52:50
   * - katsura_bf
     - scan_stitch
     - 0.01
     - 00:52:54
   * - katsura_bf
     - cts
     - 1.29
     - 00:55:30
   * - katsura_bf
     - global route
     - 1.61
     - 01:06:16
   * - katsura_bf
     - grt
     - 0.01
     - 01:06:24
   * - katsura_bf
     - route
     - 3.89
     - 01:29:56
   * - katsura_bf
     - eco extract
     - 0.41
     - 02:10:28
   * - katsura_bf
     - eco clock
     - 5.44
     - 01:41:48
   * - katsura_bf
     - eco shift_hold
     - 5.55
     - 01:51:12
   * - katsura_bf
     - eco antenna
     - 4.84
     - 02:07:28
   * - katsura_bf
     - eco electrical
     - 5.41
     - 02:20:32
   * - katsura_bf
     - finish
     - 1.51
     - 02:24:30
   * - katsura_bf
     - gds
     - 0.88
     - 02:24:54
   * - katsura_bf
     - units
     - 1.34
     - 02:26:42
   * - katsura_bf
     - check-scan-shift
     - 3.56
     - 02:32:44
   * - katsura_bf
     - signoff
     - 7.25
     - 02:40:00
   * - katsura_bf
     - coverage
     - 1.03
     - 02:30:08
   * - katsura_bf
     - design
     - 0.10
     - 02:29:32
   * - katsura_bf
     - gatesim
     - 1.42
     - 02:37:02
   * - katsura_bf
     - layout
     - 0.87
     - 02:29:46
   * - katsura_bf
     - mutants
     - 0.96
     - 02:32:58
   * - katsura_bf
     - netlist
     - 0.53
     - 02:30:00
   * - katsura_bf
     - bench
     - 0.95
     - 02:30:40
   * - katsura_bf
     - decks
     - 1.46
     - 02:30:20
   * - katsura_bf
     - parasitics
     - 0.75
     - 02:31:12
   * - katsura_bf
     - placement
     - 1.64
     - 02:31:12
   * - katsura_bf
     - rtl
     - 0.38
     - 02:53:06
   * - katsura_bf
     - crossings
     - 0.74
     - 02:31:48
   * - katsura_bf
     - routing
     - 9.31
     - 02:55:38
   * - katsura_bf
     - timing
     - 4.50
     - 02:36:48
   * - katsura_bf
     - check-four-state
     - 2.84
     - 02:33:14
   * - katsura_bf
     - antenna
     - 0.71
     - 02:34:40
   * - katsura_bf
     - check-idle-power
     - 8.90
     - 02:40:34
   * - katsura_bf
     - power
     - 1.36
     - 02:42:24
   * - katsura_bf
     - activity
     - 1.58
     - 02:38:34
   * - katsura_bf
     - grid
     - 0.70
     - 02:35:12
   * - katsura_bf
     - drc
     - 3.84
     - 03:05:26
   * - katsura_bf
     - lvs
     - 2.41
     - 02:51:58
   * - katsura_bf
     - ir
     - 1.58
     - 02:49:36
   * - katsura_bf
     - macros
     - 0.47
     - 02:56:18
   * - katsura_bf
     - check-stop-restart
     - 0.06
     - 03:03:52
   * - katsura_bf
     - check-clock-latency
     - 0.94
     - 03:04:54
   * - katsura_bf
     - check-floorplan
     - 0.15
     - 03:05:02
   * - katsura_bf
     - check-power-grid
     - 0.46
     - 03:05:22
   * - katsura_bf
     - path-excerpts
     - 3.46
     - 03:14:08
   * - katsura_bf
     - channel-drop
     - 0.15
     - 03:14:24
   * - katsura_bf
     - other
     - 0.01
     - 02:32:52
   * - katsura_bf_h4
     - synth
     - 1.41
     - 00:30:36
   * - katsura_bf_h4
     - floorplan
     - 0.36
     - 00:32:12
   * - katsura_bf_h4
     - pdn
     - 0.56
     - 00:32:30
   * - katsura_bf_h4
     - global place
     - 0.77
     - 00:52:50
   * - katsura_bf_h4
     - place
     - 0.47
     - 00:53:50
   * - katsura_bf_h4
     - timing func
     - 0.41
     - 00:54:10
   * - katsura_bf_h4
     - timing scan_shift
     - 0.41
     - 00:54:08
   * - katsura_bf_h4
     - scan stitch
     - 0.67
     - 00:55:12
   * - katsura_bf_h4
     - scan_stitch
     - 0.01
     - 00:55:14
   * - katsura_bf_h4
     - cts
     - 1.33
     - 00:58:02
   * - katsura_bf_h4
     - global route
     - 1.69
     - 01:09:12
   * - katsura_bf_h4
     - route
     - 4.04
     - 01:24:44
   * - katsura_bf_h4
     - eco extract
     - 0.42
     - 01:49:36
   * - katsura_bf_h4
     - eco clock
     - 5.73
     - 01:47:18
   * - katsura_bf_h4
     - eco shift_hold
     - 5.63
     - 01:59:18
   * - katsura_bf_h4
     - eco antenna
     - 5.22
     - 02:40:32
   * - katsura_bf_h4
     - eco electrical
     - 5.67
     - 02:30:12
   * - katsura_bf_h4
     - eco
     - 0.01
     - 02:41:32
   * - katsura_bf_h4
     - finish
     - 1.56
     - 02:42:38
   * - katsura_bf_h4
     - gds
     - 0.90
     - 02:42:54
   * - katsura_bf_h4
     - units
     - 1.42
     - 02:45:10
   * - katsura_bf_h4
     - check-scan-shift
     - 3.75
     - 02:51:34
   * - katsura_bf_h4
     - gatesim
     - 1.36
     - 02:57:44
   * - katsura_bf_h4
     - layout
     - 0.89
     - 02:48:04
   * - katsura_bf_h4
     - netlist
     - 0.56
     - 02:48:18
   * - katsura_bf_h4
     - signoff
     - 7.52
     - 03:13:38
   * - katsura_bf_h4
     - coverage
     - 1.03
     - 02:48:36
   * - katsura_bf_h4
     - design
     - 0.10
     - 02:47:52
   * - katsura_bf_h4
     - mutants
     - 1.00
     - 02:55:20
   * - katsura_bf_h4
     - bench
     - 1.00
     - 02:49:14
   * - katsura_bf_h4
     - decks
     - 1.53
     - 02:48:48
   * - katsura_bf_h4
     - routing
     - 9.65
     - 03:14:50
   * - katsura_bf_h4
     - parasitics
     - 0.62
     - 02:49:58
   * - katsura_bf_h4
     - rtl
     - 0.42
     - 02:49:40
   * - katsura_bf_h4
     - activity
     - 1.66
     - 02:52:08
   * - katsura_bf_h4
     - crossings
     - 0.77
     - 02:51:24
   * - katsura_bf_h4
     - placement
     - 1.67
     - 02:50:22
   * - katsura_bf_h4
     - timing
     - 6.57
     - 03:00:36
   * - katsura_bf_h4
     - antenna
     - 0.74
     - 02:53:16
   * - katsura_bf_h4
     - check-four-state
     - 2.95
     - 02:52:16
   * - katsura_bf_h4
     - check-idle-power
     - 9.14
     - 03:01:28
   * - katsura_bf_h4
     - grid
     - 0.71
     - 02:58:50
   * - katsura_bf_h4
     - power
     - 1.41
     - 03:02:00
   * - katsura_bf_h4
     - macros
     - 0.47
     - 03:00:18
   * - katsura_bf_h4
     - lvs
     - 2.51
     - 03:12:10
   * - katsura_bf_h4
     - drc
     - 3.93
     - 03:28:08
   * - katsura_bf_h4
     - ir
     - 1.58
     - 03:13:58
   * - katsura_bf_h4
     - check-stop-restart
     - 0.06
     - 03:24:40
   * - katsura_bf_h4
     - check-clock-latency
     - 0.97
     - 03:25:42
   * - katsura_bf_h4
     - check-floorplan
     - 0.15
     - 03:25:50
   * - katsura_bf_h4
     - check-power-grid
     - 0.52
     - 03:26:20
   * - katsura_bf_h4
     - path-excerpts
     - 3.68
     - 03:34:42
   * - katsura_bf_h4
     - channel-drop
     - 0.12
     - 03:34:54
   * - katsura_bf_h4
     - other
     - 0.01
     - 02:47:48
   * - none
     - other
     - 5.79
     - 03:24:40

.. list-table:: Steps running at the machine's peak, 02:55:24
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf
     - routing
     - 8.72
   * - katsura_bf
     - check-idle-power
     - 7.63
   * - katsura_bf
     - signoff
     - 6.42
   * - katsura_bf_h4
     - signoff
     - 6.32
   * - katsura_bf_h4
     - check-idle-power
     - 6.27
   * - katsura_bf
     - drc
     - 3.16
   * - none
     - other
     - 1.47
   * - katsura_bf
     - timing
     - 1.00
   * - katsura_bf_h4
     - mutants
     - 0.94
   * - katsura_bf_h4
     - gatesim
     - 0.44
   * - katsura_bf_h4
     - other
     - 0.01
   * - katsura_bf
     - other
     - 0.01
