.. Written by scripts/memory_watch.py during make signoff of run signoff-m (commit 8a9d807), from build/memory.csv. katsura_bf stopped in its ECO, so only the derivative's sign-off steps are in it.

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-23 00:05:14 to 01:43:44 (2956 samples). The machine peaked at 28.99 GB in use of 47.20 GB at 01:33:04.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - gds
     - 0.01
     - 00:06:38
   * - katsura_bf
     - synth
     - 1.35
     - 00:06:12
   * - katsura_bf
     - floorplan
     - 0.34
     - 00:06:58
   * - katsura_bf
     - pdn
     - 0.54
     - 00:07:10
   * - katsura_bf
     - global place
     - 0.67
     - 00:17:48
   * - katsura_bf
     - place
     - 0.43
     - 00:18:12
   * - katsura_bf
     - timing func
     - 0.41
     - 00:18:20
   * - katsura_bf
     - timing scan_shift
     - 0.40
     - 00:18:20
   * - katsura_bf
     - scan stitch
     - 0.76
     - 00:18:52
   * - katsura_bf
     - cts
     - 1.49
     - 00:20:18
   * - katsura_bf
     - global route
     - 1.66
     - 00:27:18
   * - katsura_bf
     - route
     - 3.80
     - 00:34:44
   * - katsura_bf
     - eco extract
     - 0.41
     - 01:00:00
   * - katsura_bf
     - eco clock
     - 5.29
     - 00:45:32
   * - katsura_bf
     - eco shift_hold
     - 5.70
     - 00:50:18
   * - katsura_bf
     - eco antenna
     - 5.31
     - 00:55:02
   * - katsura_bf
     - eco electrical
     - 5.67
     - 01:05:32
   * - katsura_bf
     - other
     - 0.01
     - 00:05:14
   * - katsura_bf_h4
     - gds
     - 0.89
     - 01:13:28
   * - katsura_bf_h4
     - synth
     - 1.44
     - 00:06:18
   * - katsura_bf_h4
     - floorplan
     - 0.31
     - 00:07:04
   * - katsura_bf_h4
     - pdn
     - 0.56
     - 00:07:16
   * - katsura_bf_h4
     - global place
     - 0.72
     - 00:18:46
   * - katsura_bf_h4
     - place
     - 0.54
     - 00:19:12
   * - katsura_bf_h4
     - timing func
     - 0.42
     - 00:19:20
   * - katsura_bf_h4
     - timing scan_shift
     - 0.42
     - 00:19:22
   * - katsura_bf_h4
     - scan stitch
     - 0.69
     - 00:19:54
   * - katsura_bf_h4
     - cts
     - 1.55
     - 00:21:30
   * - katsura_bf_h4
     - global route
     - 1.72
     - 00:27:28
   * - katsura_bf_h4
     - route
     - 4.02
     - 00:33:54
   * - katsura_bf_h4
     - eco extract
     - 0.43
     - 00:42:10
   * - katsura_bf_h4
     - eco clock
     - 5.59
     - 00:45:30
   * - katsura_bf_h4
     - eco shift_hold
     - 5.76
     - 00:51:06
   * - katsura_bf_h4
     - eco antenna
     - 5.12
     - 00:56:02
   * - katsura_bf_h4
     - eco electrical
     - 5.95
     - 01:07:18
   * - katsura_bf_h4
     - finish
     - 1.61
     - 01:13:18
   * - katsura_bf_h4
     - units
     - 1.43
     - 01:14:18
   * - katsura_bf_h4
     - check-scan-shift
     - 3.79
     - 01:18:18
   * - katsura_bf_h4
     - final
     - 0.01
     - 01:18:24
   * - katsura_bf_h4
     - gatesim
     - 1.38
     - 01:21:24
   * - katsura_bf_h4
     - layout
     - 0.89
     - 01:16:12
   * - katsura_bf_h4
     - netlist
     - 0.56
     - 01:16:20
   * - katsura_bf_h4
     - signoff
     - 7.99
     - 01:30:54
   * - katsura_bf_h4
     - coverage
     - 1.09
     - 01:16:34
   * - katsura_bf_h4
     - design
     - 0.09
     - 01:16:04
   * - katsura_bf_h4
     - mutants
     - 1.00
     - 01:18:08
   * - katsura_bf_h4
     - bench
     - 1.00
     - 01:17:42
   * - katsura_bf_h4
     - decks
     - 1.54
     - 01:16:36
   * - katsura_bf_h4
     - parasitics
     - 1.22
     - 01:17:02
   * - katsura_bf_h4
     - rtl
     - 0.42
     - 01:16:56
   * - katsura_bf_h4
     - placement
     - 1.67
     - 01:17:24
   * - katsura_bf_h4
     - crossings
     - 0.77
     - 01:17:28
   * - katsura_bf_h4
     - routing
     - 9.73
     - 01:33:06
   * - katsura_bf_h4
     - timing
     - 6.54
     - 01:19:14
   * - katsura_bf_h4
     - check-four-state
     - 2.87
     - 01:18:34
   * - katsura_bf_h4
     - check-stop-restart
     - 9.15
     - 01:23:50
   * - katsura_bf_h4
     - activity
     - 1.63
     - 01:20:36
   * - katsura_bf_h4
     - power
     - 1.41
     - 01:25:50
   * - katsura_bf_h4
     - grid
     - 0.71
     - 01:21:54
   * - katsura_bf_h4
     - antenna
     - 0.74
     - 01:22:46
   * - katsura_bf_h4
     - macros
     - 0.41
     - 01:22:52
   * - katsura_bf_h4
     - drc
     - 4.14
     - 01:38:12
   * - katsura_bf_h4
     - lvs
     - 2.54
     - 01:29:52
   * - katsura_bf_h4
     - ir
     - 1.59
     - 01:28:56
   * - katsura_bf_h4
     - check-clock-latency
     - 0.98
     - 01:34:48
   * - katsura_bf_h4
     - check-floorplan
     - 0.16
     - 01:34:52
   * - katsura_bf_h4
     - check-power-grid
     - 0.43
     - 01:35:02
   * - katsura_bf_h4
     - check-idle-power
     - 0.89
     - 01:43:18
   * - katsura_bf_h4
     - path-excerpts
     - 3.86
     - 01:43:38
   * - katsura_bf_h4
     - channel-drop
     - 0.22
     - 01:43:40
   * - katsura_bf_h4
     - other
     - 0.02
     - 01:34:26
   * - none
     - other
     - 1.60
     - 00:07:00

.. list-table:: Steps running at the machine's peak, 01:33:04
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf_h4
     - routing
     - 9.73
   * - katsura_bf_h4
     - check-stop-restart
     - 7.89
   * - katsura_bf_h4
     - signoff
     - 7.05
   * - katsura_bf_h4
     - drc
     - 3.26
   * - none
     - other
     - 0.05
   * - katsura_bf_h4
     - final
     - 0.01
   * - katsura_bf_h4
     - other
     - 0.01
