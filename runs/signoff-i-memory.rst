.. Written by scripts/memory_watch.py during make signoff of run signoff-i (commit e5a5b3f), from build/memory.csv.

======================================
signoff-i: peak memory of every step
======================================

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-22 04:51:37 to 07:38:15 (5000 samples). The machine peaked at 44.77 GB in use of 47.20 GB at 07:06:25.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - synth
     - 1.34
     - 04:52:57
   * - katsura_bf
     - floorplan
     - 0.34
     - 04:54:27
   * - katsura_bf
     - pdn
     - 0.54
     - 04:54:47
   * - katsura_bf
     - global place
     - 0.74
     - 05:10:29
   * - katsura_bf
     - place
     - 0.41
     - 05:11:07
   * - katsura_bf
     - timing func
     - 0.39
     - 05:11:19
   * - katsura_bf
     - timing scan_shift
     - 0.39
     - 05:11:21
   * - katsura_bf
     - scan stitch
     - 0.65
     - 05:12:13
   * - katsura_bf
     - cts
     - 1.29
     - 05:14:23
   * - katsura_bf
     - global route
     - 1.61
     - 05:23:25
   * - katsura_bf
     - route
     - 3.86
     - 05:40:25
   * - katsura_bf
     - eco extract
     - 0.41
     - 06:00:45
   * - katsura_bf
     - eco clock
     - 5.24
     - 05:59:35
   * - katsura_bf
     - eco shift_hold
     - 5.29
     - 06:09:09
   * - katsura_bf
     - eco antenna
     - 4.96
     - 06:27:29
   * - katsura_bf
     - eco electrical
     - 5.57
     - 06:37:17
   * - katsura_bf
     - finish
     - 1.50
     - 06:39:41
   * - katsura_bf
     - gds
     - 0.88
     - 06:39:55
   * - katsura_bf
     - units
     - 1.34
     - 06:41:11
   * - katsura_bf
     - check-scan-shift
     - 3.57
     - 06:46:13
   * - katsura_bf
     - signoff
     - 7.41
     - 07:07:35
   * - katsura_bf
     - gatesim
     - 1.41
     - 06:46:07
   * - katsura_bf
     - layout
     - 0.87
     - 06:43:39
   * - katsura_bf
     - netlist
     - 0.53
     - 06:43:49
   * - katsura_bf
     - coverage
     - 1.09
     - 06:44:03
   * - katsura_bf
     - design
     - 0.10
     - 06:43:29
   * - katsura_bf
     - mutants
     - 0.95
     - 06:50:23
   * - katsura_bf
     - bench
     - 0.96
     - 06:44:29
   * - katsura_bf
     - decks
     - 1.50
     - 06:44:07
   * - katsura_bf
     - parasitics
     - 1.17
     - 06:45:59
   * - katsura_bf
     - rtl
     - 0.38
     - 06:44:47
   * - katsura_bf
     - activity
     - 2.20
     - 06:48:25
   * - katsura_bf
     - routing
     - 9.31
     - 07:03:11
   * - katsura_bf
     - placement
     - 1.63
     - 06:45:23
   * - katsura_bf
     - crossings
     - 0.74
     - 06:49:15
   * - katsura_bf
     - check-four-state
     - 2.83
     - 06:46:39
   * - katsura_bf
     - timing
     - 5.46
     - 06:51:23
   * - katsura_bf
     - check-idle-power
     - 8.90
     - 06:53:47
   * - katsura_bf
     - power
     - 1.36
     - 06:54:53
   * - katsura_bf
     - grid
     - 0.70
     - 06:51:51
   * - katsura_bf
     - antenna
     - 0.71
     - 06:54:53
   * - katsura_bf
     - drc
     - 4.38
     - 07:14:59
   * - katsura_bf
     - ir
     - 1.48
     - 07:05:21
   * - katsura_bf
     - lvs
     - 2.41
     - 07:05:57
   * - katsura_bf
     - macros
     - 0.44
     - 07:07:05
   * - katsura_bf
     - check-stop-restart
     - 0.06
     - 07:11:43
   * - katsura_bf
     - check-clock-latency
     - 0.94
     - 07:12:33
   * - katsura_bf
     - check-floorplan
     - 0.15
     - 07:12:39
   * - katsura_bf
     - check-power-grid
     - 0.42
     - 07:12:55
   * - katsura_bf
     - path-excerpts
     - 3.61
     - 07:19:07
   * - katsura_bf
     - channel-drop
     - 0.12
     - 07:19:13
   * - katsura_bf
     - other
     - 0.01
     - 06:47:03
   * - katsura_bf_h4
     - synth
     - 1.44
     - 04:53:03
   * - katsura_bf_h4
     - floorplan
     - 0.31
     - 04:54:39
   * - katsura_bf_h4
     - pdn
     - 0.56
     - 04:54:59
   * - katsura_bf_h4
     - global place
     - 0.77
     - 05:12:05
   * - katsura_bf_h4
     - place
     - 0.43
     - 05:12:47
   * - katsura_bf_h4
     - timing func
     - 0.41
     - 05:13:03
   * - katsura_bf_h4
     - timing scan_shift
     - 0.41
     - 05:13:01
   * - katsura_bf_h4
     - scan stitch
     - 0.68
     - 05:13:59
   * - katsura_bf_h4
     - cts
     - 1.33
     - 05:16:21
   * - katsura_bf_h4
     - global route
     - 1.69
     - 05:26:43
   * - katsura_bf_h4
     - route
     - 3.95
     - 05:44:15
   * - katsura_bf_h4
     - eco extract
     - 0.42
     - 06:06:31
   * - katsura_bf_h4
     - eco clock
     - 5.59
     - 06:05:11
   * - katsura_bf_h4
     - eco shift_hold
     - 5.61
     - 06:15:05
   * - katsura_bf_h4
     - eco antenna
     - 5.16
     - 06:33:27
   * - katsura_bf_h4
     - eco electrical
     - 5.72
     - 06:42:51
   * - katsura_bf_h4
     - finish
     - 1.54
     - 06:53:43
   * - katsura_bf_h4
     - gds
     - 0.90
     - 06:53:57
   * - katsura_bf_h4
     - units
     - 1.42
     - 06:55:19
   * - katsura_bf_h4
     - check-scan-shift
     - 3.56
     - 07:01:03
   * - katsura_bf_h4
     - gatesim
     - 1.73
     - 07:00:33
   * - katsura_bf_h4
     - layout
     - 0.89
     - 06:58:15
   * - katsura_bf_h4
     - netlist
     - 0.56
     - 06:58:27
   * - katsura_bf_h4
     - signoff
     - 7.87
     - 07:22:41
   * - katsura_bf_h4
     - coverage
     - 1.03
     - 06:58:41
   * - katsura_bf_h4
     - design
     - 0.10
     - 06:58:05
   * - katsura_bf_h4
     - mutants
     - 0.95
     - 07:01:49
   * - katsura_bf_h4
     - bench
     - 1.00
     - 06:59:45
   * - katsura_bf_h4
     - decks
     - 1.50
     - 06:58:49
   * - katsura_bf_h4
     - parasitics
     - 1.13
     - 06:59:15
   * - katsura_bf_h4
     - placement
     - 1.61
     - 06:59:11
   * - katsura_bf_h4
     - rtl
     - 0.41
     - 07:14:41
   * - katsura_bf_h4
     - routing
     - 9.65
     - 07:12:57
   * - katsura_bf_h4
     - activity
     - 1.57
     - 07:02:21
   * - katsura_bf_h4
     - crossings
     - 0.76
     - 07:00:05
   * - katsura_bf_h4
     - check-four-state
     - 2.95
     - 07:01:43
   * - katsura_bf_h4
     - antenna
     - 0.74
     - 07:02:49
   * - katsura_bf_h4
     - timing
     - 5.60
     - 07:04:29
   * - katsura_bf_h4
     - check-idle-power
     - 9.12
     - 07:08:35
   * - katsura_bf_h4
     - grid
     - 0.71
     - 07:04:53
   * - katsura_bf_h4
     - power
     - 1.41
     - 07:09:31
   * - katsura_bf_h4
     - macros
     - 0.45
     - 07:08:49
   * - katsura_bf_h4
     - drc
     - 4.36
     - 07:33:13
   * - katsura_bf_h4
     - ir
     - 1.57
     - 07:11:01
   * - katsura_bf_h4
     - lvs
     - 2.51
     - 07:21:31
   * - katsura_bf_h4
     - check-stop-restart
     - 0.06
     - 07:27:07
   * - katsura_bf_h4
     - check-clock-latency
     - 0.97
     - 07:28:21
   * - katsura_bf_h4
     - check-floorplan
     - 0.16
     - 07:28:27
   * - katsura_bf_h4
     - check-power-grid
     - 0.43
     - 07:28:43
   * - katsura_bf_h4
     - path-excerpts
     - 3.67
     - 07:38:01
   * - katsura_bf_h4
     - channel-drop
     - 0.12
     - 07:38:09
   * - katsura_bf_h4
     - other
     - 0.01
     - 07:01:13
   * - none
     - other
     - 4.80
     - 04:53:53

.. list-table:: Steps running at the machine's peak, 07:06:25
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf
     - check-idle-power
     - 7.61
   * - katsura_bf_h4
     - check-idle-power
     - 7.44
   * - katsura_bf_h4
     - signoff
     - 6.89
   * - katsura_bf
     - signoff
     - 6.45
   * - katsura_bf_h4
     - routing
     - 5.64
   * - katsura_bf_h4
     - timing
     - 4.27
   * - katsura_bf
     - drc
     - 3.34
   * - katsura_bf
     - lvs
     - 2.40
   * - katsura_bf
     - rtl
     - 0.36
   * - none
     - other
     - 0.03
   * - katsura_bf_h4
     - other
     - 0.00
   * - katsura_bf
     - other
     - 0.00
