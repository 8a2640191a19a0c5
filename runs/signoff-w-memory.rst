.. Written by scripts/memory_watch.py during the two passes of make signoff of run signoff-w (commits ee3c557 and e760e06), from build/memory.csv.

======================================
signoff-w: peak memory of every step
======================================

First pass
==========

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-24 16:18:09 to 18:44:35 (4394 samples). The machine peaked at 21.61 GB in use of 47.19 GB at 18:33:29.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - gds
     - 0.87
     - 17:35:53
   * - katsura_bf
     - synth
     - 1.34
     - 16:19:05
   * - katsura_bf
     - floorplan
     - 0.32
     - 16:19:57
   * - katsura_bf
     - pdn
     - 0.54
     - 16:20:09
   * - katsura_bf
     - global place
     - 0.75
     - 16:31:09
   * - katsura_bf
     - place
     - 0.47
     - 16:31:35
   * - katsura_bf
     - timing func
     - 0.40
     - 16:31:43
   * - katsura_bf
     - timing scan_shift
     - 0.40
     - 16:31:43
   * - katsura_bf
     - scan stitch
     - 0.67
     - 16:32:13
   * - katsura_bf
     - cts
     - 1.31
     - 16:33:37
   * - katsura_bf
     - global route
     - 1.73
     - 16:41:15
   * - katsura_bf
     - route
     - 3.95
     - 16:51:07
   * - katsura_bf
     - eco extract
     - 0.41
     - 17:24:21
   * - katsura_bf
     - eco clock
     - 5.69
     - 17:04:23
   * - katsura_bf
     - eco shift_hold
     - 5.60
     - 17:29:17
   * - katsura_bf
     - eco antenna
     - 6.29
     - 17:34:13
   * - katsura_bf
     - eco electrical
     - 5.62
     - 17:21:59
   * - katsura_bf
     - finish
     - 1.55
     - 17:35:39
   * - katsura_bf
     - units
     - 1.34
     - 17:36:53
   * - katsura_bf
     - check-scan-shift
     - 3.64
     - 17:40:57
   * - katsura_bf
     - final
     - 0.01
     - 18:42:27
   * - katsura_bf
     - signoff
     - 7.28
     - 18:34:39
   * - katsura_bf
     - check-four-state
     - 2.85
     - 17:41:17
   * - katsura_bf
     - check-stop-restart
     - 8.95
     - 17:46:35
   * - katsura_bf
     - check-clock-latency
     - 0.94
     - 17:58:35
   * - katsura_bf
     - check-floorplan
     - 0.16
     - 17:58:41
   * - katsura_bf
     - check-power-grid
     - 0.42
     - 17:58:51
   * - katsura_bf
     - gatesim
     - 1.53
     - 18:16:31
   * - katsura_bf
     - layout
     - 0.87
     - 18:08:13
   * - katsura_bf
     - netlist
     - 0.46
     - 18:08:17
   * - katsura_bf
     - coverage
     - 1.43
     - 18:10:33
   * - katsura_bf
     - design
     - 0.10
     - 18:08:07
   * - katsura_bf
     - mutants
     - 1.26
     - 18:23:49
   * - katsura_bf
     - bench
     - 1.26
     - 18:12:27
   * - katsura_bf
     - decks
     - 1.50
     - 18:08:33
   * - katsura_bf
     - activity
     - 1.89
     - 18:13:47
   * - katsura_bf
     - parasitics
     - 1.15
     - 18:12:57
   * - katsura_bf
     - crossings
     - 1.47
     - 18:13:27
   * - katsura_bf
     - routing
     - 9.38
     - 18:34:45
   * - katsura_bf
     - rtl
     - 0.38
     - 18:15:59
   * - katsura_bf
     - timing
     - 4.56
     - 18:21:45
   * - katsura_bf
     - placement
     - 1.55
     - 18:16:25
   * - katsura_bf
     - drc
     - 3.91
     - 18:35:33
   * - katsura_bf
     - grid
     - 0.70
     - 18:25:43
   * - katsura_bf
     - antenna
     - 0.71
     - 18:25:13
   * - katsura_bf
     - power
     - 1.37
     - 18:27:37
   * - katsura_bf
     - lvs
     - 2.43
     - 18:33:37
   * - katsura_bf
     - ir
     - 1.56
     - 18:28:49
   * - katsura_bf
     - macros
     - 0.42
     - 18:35:45
   * - katsura_bf
     - other
     - 0.02
     - 17:58:43
   * - katsura_bf_h4
     - gds
     - 0.89
     - 17:45:23
   * - katsura_bf_h4
     - synth
     - 1.43
     - 16:19:09
   * - katsura_bf_h4
     - floorplan
     - 0.30
     - 16:19:43
   * - katsura_bf_h4
     - pdn
     - 0.56
     - 16:20:13
   * - katsura_bf_h4
     - global place
     - 0.79
     - 16:31:51
   * - katsura_bf_h4
     - place
     - 0.53
     - 16:32:15
   * - katsura_bf_h4
     - timing func
     - 0.42
     - 16:32:23
   * - katsura_bf_h4
     - timing scan_shift
     - 0.42
     - 16:32:23
   * - katsura_bf_h4
     - scan stitch
     - 0.69
     - 16:33:01
   * - katsura_bf_h4
     - cts
     - 1.37
     - 16:34:33
   * - katsura_bf_h4
     - global route
     - 1.79
     - 16:41:51
   * - katsura_bf_h4
     - route
     - 4.11
     - 16:57:51
   * - katsura_bf_h4
     - eco extract
     - 0.42
     - 17:00:01
   * - katsura_bf_h4
     - eco clock
     - 6.19
     - 17:12:51
   * - katsura_bf_h4
     - eco shift_hold
     - 5.86
     - 17:18:35
   * - katsura_bf_h4
     - eco antenna
     - 6.58
     - 17:23:43
   * - katsura_bf_h4
     - eco electrical
     - 5.96
     - 17:31:33
   * - katsura_bf_h4
     - finish
     - 1.59
     - 17:45:13
   * - katsura_bf_h4
     - units
     - 1.42
     - 17:46:25
   * - katsura_bf_h4
     - check-scan-shift
     - 3.67
     - 17:50:21
   * - katsura_bf_h4
     - final
     - 0.01
     - 17:50:57
   * - katsura_bf_h4
     - signoff
     - 3.01
     - 18:41:01
   * - katsura_bf_h4
     - check-four-state
     - 2.85
     - 17:50:39
   * - katsura_bf_h4
     - check-stop-restart
     - 9.19
     - 17:56:07
   * - katsura_bf_h4
     - check-clock-latency
     - 0.98
     - 18:08:29
   * - katsura_bf_h4
     - check-floorplan
     - 0.15
     - 18:08:33
   * - katsura_bf_h4
     - check-power-grid
     - 0.43
     - 18:08:41
   * - katsura_bf_h4
     - gatesim
     - 1.56
     - 18:44:23
   * - katsura_bf_h4
     - layout
     - 0.89
     - 18:39:29
   * - katsura_bf_h4
     - netlist
     - 0.57
     - 18:39:37
   * - katsura_bf_h4
     - coverage
     - 1.43
     - 18:41:53
   * - katsura_bf_h4
     - design
     - 0.09
     - 18:39:21
   * - katsura_bf_h4
     - mutants
     - 0.39
     - 18:39:27
   * - katsura_bf_h4
     - bench
     - 1.26
     - 18:43:51
   * - katsura_bf_h4
     - decks
     - 1.53
     - 18:39:49
   * - katsura_bf_h4
     - other
     - 0.02
     - 18:08:07
   * - none
     - other
     - 3.03
     - 16:33:07

.. list-table:: Steps running at the machine's peak, 18:33:29
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf
     - routing
     - 8.65
   * - katsura_bf
     - signoff
     - 6.36
   * - katsura_bf
     - drc
     - 3.78
   * - katsura_bf
     - lvs
     - 2.41
   * - none
     - other
     - 0.05
   * - katsura_bf_h4
     - signoff
     - 0.01
   * - katsura_bf_h4
     - other
     - 0.01
   * - katsura_bf
     - other
     - 0.01

Second pass
===========

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-24 18:45:36 to 19:58:00 (2173 samples). The machine peaked at 20.82 GB in use of 47.19 GB at 19:47:46.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - gds
     - 0.01
     - 18:45:38
   * - katsura_bf
     - synth
     - 0.01
     - 18:45:38
   * - katsura_bf
     - check-scan-shift
     - 0.06
     - 18:45:40
   * - katsura_bf
     - final
     - 0.01
     - 19:53:24
   * - katsura_bf
     - signoff
     - 7.43
     - 19:08:42
   * - katsura_bf
     - gatesim
     - 1.56
     - 18:56:48
   * - katsura_bf
     - layout
     - 0.87
     - 18:45:52
   * - katsura_bf
     - netlist
     - 0.52
     - 18:46:00
   * - katsura_bf
     - coverage
     - 1.43
     - 18:48:10
   * - katsura_bf
     - design
     - 0.09
     - 18:45:44
   * - katsura_bf
     - mutants
     - 1.26
     - 19:01:20
   * - katsura_bf
     - bench
     - 1.26
     - 18:50:02
   * - katsura_bf
     - check-four-state
     - 2.87
     - 18:46:06
   * - katsura_bf
     - decks
     - 1.47
     - 18:46:14
   * - katsura_bf
     - activity
     - 1.93
     - 18:51:32
   * - katsura_bf
     - parasitics
     - 1.20
     - 18:50:32
   * - katsura_bf
     - rtl
     - 0.41
     - 18:50:24
   * - katsura_bf
     - crossings
     - 1.44
     - 18:50:50
   * - katsura_bf
     - placement
     - 1.56
     - 18:51:06
   * - katsura_bf
     - timing
     - 3.25
     - 18:56:36
   * - katsura_bf
     - antenna
     - 0.72
     - 18:53:58
   * - katsura_bf
     - routing
     - 9.38
     - 19:11:02
   * - katsura_bf
     - power
     - 1.36
     - 19:02:52
   * - katsura_bf
     - grid
     - 0.70
     - 18:59:16
   * - katsura_bf
     - lvs
     - 2.43
     - 19:07:46
   * - katsura_bf
     - macros
     - 0.40
     - 19:01:36
   * - katsura_bf
     - drc
     - 3.95
     - 19:14:02
   * - katsura_bf
     - ir
     - 1.44
     - 19:10:16
   * - katsura_bf
     - check-stop-restart
     - 0.06
     - 19:53:30
   * - katsura_bf
     - check-clock-latency
     - 0.94
     - 19:54:06
   * - katsura_bf
     - check-floorplan
     - 0.16
     - 19:54:10
   * - katsura_bf
     - check-power-grid
     - 0.42
     - 19:54:18
   * - katsura_bf
     - check-idle-power
     - 0.85
     - 19:57:12
   * - katsura_bf
     - path-excerpts
     - 3.63
     - 19:57:36
   * - katsura_bf
     - channel-drop
     - 0.12
     - 19:57:42
   * - katsura_bf
     - other
     - 0.02
     - 19:57:14
   * - katsura_bf_h4
     - gds
     - 0.01
     - 18:45:38
   * - katsura_bf_h4
     - synth
     - 0.01
     - 18:45:38
   * - katsura_bf_h4
     - final
     - 0.01
     - 19:53:24
   * - katsura_bf_h4
     - signoff
     - 7.22
     - 19:41:58
   * - katsura_bf_h4
     - check-four-state
     - 2.94
     - 18:46:40
   * - katsura_bf_h4
     - gatesim
     - 1.64
     - 19:25:38
   * - katsura_bf_h4
     - layout
     - 0.89
     - 19:21:54
   * - katsura_bf_h4
     - netlist
     - 0.56
     - 19:22:02
   * - katsura_bf_h4
     - coverage
     - 1.40
     - 19:24:16
   * - katsura_bf_h4
     - design
     - 0.09
     - 19:21:48
   * - katsura_bf_h4
     - mutants
     - 1.31
     - 19:36:52
   * - katsura_bf_h4
     - bench
     - 1.26
     - 19:31:48
   * - katsura_bf_h4
     - decks
     - 1.50
     - 19:22:14
   * - katsura_bf_h4
     - parasitics
     - 0.62
     - 19:25:30
   * - katsura_bf_h4
     - activity
     - 1.98
     - 19:32:42
   * - katsura_bf_h4
     - placement
     - 1.58
     - 19:25:20
   * - katsura_bf_h4
     - crossings
     - 0.76
     - 19:25:20
   * - katsura_bf_h4
     - routing
     - 9.62
     - 19:47:50
   * - katsura_bf_h4
     - drc
     - 4.24
     - 19:47:46
   * - katsura_bf_h4
     - timing
     - 4.71
     - 19:42:24
   * - katsura_bf_h4
     - lvs
     - 2.53
     - 19:40:56
   * - katsura_bf_h4
     - power
     - 1.41
     - 19:48:54
   * - katsura_bf_h4
     - rtl
     - 0.41
     - 19:41:08
   * - katsura_bf_h4
     - antenna
     - 0.74
     - 19:43:44
   * - katsura_bf_h4
     - grid
     - 0.71
     - 19:46:22
   * - katsura_bf_h4
     - macros
     - 0.47
     - 19:50:42
   * - katsura_bf_h4
     - ir
     - 1.47
     - 19:51:48
   * - katsura_bf_h4
     - check-stop-restart
     - 0.06
     - 19:53:30
   * - katsura_bf_h4
     - check-clock-latency
     - 0.98
     - 19:54:08
   * - katsura_bf_h4
     - check-floorplan
     - 0.13
     - 19:54:14
   * - katsura_bf_h4
     - check-power-grid
     - 0.43
     - 19:54:24
   * - katsura_bf_h4
     - check-idle-power
     - 0.88
     - 19:57:22
   * - katsura_bf_h4
     - path-excerpts
     - 3.83
     - 19:57:50
   * - katsura_bf_h4
     - channel-drop
     - 0.12
     - 19:57:56
   * - katsura_bf_h4
     - other
     - 0.02
     - 19:57:56
   * - none
     - other
     - 4.70
     - 19:54:22

.. list-table:: Steps running at the machine's peak, 19:47:46
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf_h4
     - routing
     - 9.62
   * - katsura_bf_h4
     - signoff
     - 6.53
   * - katsura_bf_h4
     - drc
     - 4.24
   * - none
     - other
     - 0.04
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
