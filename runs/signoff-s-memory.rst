.. Written by scripts/memory_watch.py during make signoff of run signoff-s (commit fc8c2ac), from build/memory.csv.

======================================
signoff-s: peak memory of every step
======================================

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-24 03:52:57 to 06:06:39 (4012 samples). The machine peaked at 21.19 GB in use of 47.20 GB at 05:24:15.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - gds
     - 0.88
     - 04:33:03
   * - katsura_bf
     - synth
     - 0.01
     - 03:52:59
   * - katsura_bf
     - eco extract
     - 0.41
     - 04:22:17
   * - katsura_bf
     - eco clock
     - 5.42
     - 04:03:39
   * - katsura_bf
     - eco shift_hold
     - 5.51
     - 04:09:01
   * - katsura_bf
     - eco antenna
     - 6.24
     - 04:31:43
   * - katsura_bf
     - eco electrical
     - 5.71
     - 04:20:27
   * - katsura_bf
     - finish
     - 1.49
     - 04:32:53
   * - katsura_bf
     - units
     - 1.34
     - 04:33:53
   * - katsura_bf
     - final
     - 0.01
     - 06:03:01
   * - katsura_bf
     - signoff
     - 7.39
     - 05:11:53
   * - katsura_bf
     - check-scan-shift
     - 3.62
     - 04:37:49
   * - katsura_bf
     - check-four-state
     - 2.83
     - 04:38:09
   * - katsura_bf
     - check-stop-restart
     - 8.90
     - 04:43:09
   * - katsura_bf
     - check-clock-latency
     - 0.94
     - 04:55:29
   * - katsura_bf
     - check-floorplan
     - 0.14
     - 04:55:33
   * - katsura_bf
     - check-power-grid
     - 0.42
     - 04:55:41
   * - katsura_bf
     - gatesim
     - 1.54
     - 05:08:59
   * - katsura_bf
     - layout
     - 0.87
     - 05:03:05
   * - katsura_bf
     - netlist
     - 0.51
     - 05:03:15
   * - katsura_bf
     - coverage
     - 1.32
     - 05:05:19
   * - katsura_bf
     - design
     - 0.09
     - 05:02:57
   * - katsura_bf
     - mutants
     - 1.22
     - 05:28:05
   * - katsura_bf
     - bench
     - 1.22
     - 05:07:35
   * - katsura_bf
     - decks
     - 1.50
     - 05:03:31
   * - katsura_bf
     - parasitics
     - 1.20
     - 05:05:51
   * - katsura_bf
     - rtl
     - 0.38
     - 05:20:51
   * - katsura_bf
     - placement
     - 1.62
     - 05:06:07
   * - katsura_bf
     - timing
     - 4.53
     - 05:08:59
   * - katsura_bf
     - crossings
     - 0.75
     - 05:08:03
   * - katsura_bf
     - routing
     - 9.30
     - 05:25:13
   * - katsura_bf
     - activity
     - 1.85
     - 05:17:09
   * - katsura_bf
     - grid
     - 0.70
     - 05:15:01
   * - katsura_bf
     - power
     - 1.37
     - 05:21:07
   * - katsura_bf
     - drc
     - 4.32
     - 05:24:41
   * - katsura_bf
     - lvs
     - 2.42
     - 05:18:23
   * - katsura_bf
     - macros
     - 0.32
     - 05:24:21
   * - katsura_bf
     - antenna
     - 0.71
     - 05:22:57
   * - katsura_bf
     - ir
     - 1.55
     - 05:22:53
   * - katsura_bf
     - check-idle-power
     - 0.85
     - 06:05:53
   * - katsura_bf
     - path-excerpts
     - 3.58
     - 06:06:13
   * - katsura_bf
     - channel-drop
     - 0.09
     - 06:06:19
   * - katsura_bf
     - other
     - 0.02
     - 04:55:09
   * - katsura_bf_h4
     - gds
     - 0.91
     - 04:39:53
   * - katsura_bf_h4
     - synth
     - 0.01
     - 03:52:59
   * - katsura_bf_h4
     - eco extract
     - 0.43
     - 04:20:21
   * - katsura_bf_h4
     - eco clock
     - 5.97
     - 04:04:25
   * - katsura_bf_h4
     - eco shift_hold
     - 5.65
     - 04:09:43
   * - katsura_bf_h4
     - eco antenna
     - 7.42
     - 04:19:03
   * - katsura_bf_h4
     - eco electrical
     - 5.99
     - 04:26:25
   * - katsura_bf_h4
     - finish
     - 1.60
     - 04:39:41
   * - katsura_bf_h4
     - units
     - 1.42
     - 04:40:51
   * - katsura_bf_h4
     - check-scan-shift
     - 3.68
     - 04:44:51
   * - katsura_bf_h4
     - final
     - 0.01
     - 04:44:57
   * - katsura_bf_h4
     - signoff
     - 7.00
     - 05:51:35
   * - katsura_bf_h4
     - check-four-state
     - 2.94
     - 04:45:15
   * - katsura_bf_h4
     - check-stop-restart
     - 9.17
     - 04:51:13
   * - katsura_bf_h4
     - check-clock-latency
     - 0.99
     - 05:03:31
   * - katsura_bf_h4
     - check-floorplan
     - 0.13
     - 05:03:35
   * - katsura_bf_h4
     - check-power-grid
     - 0.51
     - 05:03:45
   * - katsura_bf_h4
     - coverage
     - 1.32
     - 05:33:33
   * - katsura_bf_h4
     - design
     - 0.09
     - 05:31:11
   * - katsura_bf_h4
     - gatesim
     - 2.03
     - 05:37:23
   * - katsura_bf_h4
     - layout
     - 0.89
     - 05:31:19
   * - katsura_bf_h4
     - mutants
     - 1.22
     - 05:41:35
   * - katsura_bf_h4
     - netlist
     - 0.54
     - 05:31:27
   * - katsura_bf_h4
     - bench
     - 1.21
     - 05:36:31
   * - katsura_bf_h4
     - decks
     - 1.52
     - 05:31:41
   * - katsura_bf_h4
     - placement
     - 1.65
     - 05:34:05
   * - katsura_bf_h4
     - routing
     - 9.76
     - 06:00:43
   * - katsura_bf_h4
     - rtl
     - 0.43
     - 05:33:59
   * - katsura_bf_h4
     - parasitics
     - 1.18
     - 05:34:29
   * - katsura_bf_h4
     - crossings
     - 0.78
     - 05:44:43
   * - katsura_bf_h4
     - grid
     - 0.72
     - 05:52:57
   * - katsura_bf_h4
     - timing
     - 3.27
     - 05:55:03
   * - katsura_bf_h4
     - drc
     - 4.36
     - 05:57:21
   * - katsura_bf_h4
     - lvs
     - 2.54
     - 05:50:41
   * - katsura_bf_h4
     - antenna
     - 0.75
     - 05:46:17
   * - katsura_bf_h4
     - activity
     - 1.95
     - 05:50:23
   * - katsura_bf_h4
     - power
     - 1.41
     - 05:56:25
   * - katsura_bf_h4
     - macros
     - 0.48
     - 05:55:57
   * - katsura_bf_h4
     - ir
     - 1.57
     - 05:57:11
   * - katsura_bf_h4
     - check-idle-power
     - 0.89
     - 06:05:39
   * - katsura_bf_h4
     - path-excerpts
     - 3.87
     - 06:06:31
   * - katsura_bf_h4
     - channel-drop
     - 0.16
     - 06:06:37
   * - katsura_bf_h4
     - other
     - 0.02
     - 05:02:59
   * - none
     - other
     - 2.50
     - 06:04:43

.. list-table:: Steps running at the machine's peak, 05:24:15
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf
     - routing
     - 8.94
   * - katsura_bf
     - signoff
     - 6.89
   * - katsura_bf
     - drc
     - 4.01
   * - katsura_bf
     - timing
     - 1.01
   * - none
     - other
     - 0.05
   * - katsura_bf_h4
     - signoff
     - 0.01
   * - katsura_bf
     - other
     - 0.01
   * - katsura_bf_h4
     - other
     - 0.01
