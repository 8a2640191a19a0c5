.. Written by scripts/memory_watch.py during the first pass of make signoff of run signoff-n (commit de4f3c0), from build/memory.csv. katsura_bf stopped in its ECO, so only the derivative's sign-off steps are in it. The rows named runs/signoff-m-memory.rst are the make that the unquoted MEMORY_RECORD started for that file (fixed in c837cca).

Resident memory of each step, summed over its processes and sampled every 2 s from 2026-12-23 04:28:39 to 06:06:13 (2928 samples). The machine peaked at 29.37 GB in use of 47.20 GB at 05:51:57.

.. list-table:: Peak memory by step
   :header-rows: 1

   * - level
     - step
     - peak GB
     - time of peak
   * - katsura_bf
     - runs/signoff-m-memory.rst
     - 0.02
     - 04:28:41
   * - katsura_bf
     - gds
     - 0.00
     - 04:41:41
   * - katsura_bf
     - synth
     - 1.34
     - 04:29:29
   * - katsura_bf
     - floorplan
     - 0.29
     - 04:29:59
   * - katsura_bf
     - pdn
     - 0.54
     - 04:30:27
   * - katsura_bf
     - global place
     - 0.75
     - 04:40:29
   * - katsura_bf
     - place
     - 0.43
     - 04:40:53
   * - katsura_bf
     - timing func
     - 0.41
     - 04:41:03
   * - katsura_bf
     - timing scan_shift
     - 0.40
     - 04:41:03
   * - katsura_bf
     - scan stitch
     - 0.67
     - 04:41:39
   * - katsura_bf
     - cts
     - 1.32
     - 04:43:15
   * - katsura_bf
     - global route
     - 1.66
     - 05:08:41
   * - katsura_bf
     - route
     - 3.89
     - 05:24:35
   * - katsura_bf
     - eco extract
     - 0.41
     - 05:31:19
   * - katsura_bf
     - eco clock
     - 5.81
     - 05:30:37
   * - katsura_bf
     - eco shift_hold
     - 5.52
     - 05:35:39
   * - katsura_bf
     - eco antenna
     - 5.01
     - 05:39:39
   * - katsura_bf_h4
     - runs/signoff-m-memory.rst
     - 0.02
     - 05:58:01
   * - katsura_bf_h4
     - gds
     - 0.89
     - 05:37:55
   * - katsura_bf_h4
     - synth
     - 1.42
     - 04:29:33
   * - katsura_bf_h4
     - floorplan
     - 0.35
     - 04:30:19
   * - katsura_bf_h4
     - pdn
     - 0.56
     - 04:30:31
   * - katsura_bf_h4
     - global place
     - 0.78
     - 04:41:07
   * - katsura_bf_h4
     - place
     - 0.49
     - 04:41:35
   * - katsura_bf_h4
     - timing func
     - 0.42
     - 04:41:45
   * - katsura_bf_h4
     - timing scan_shift
     - 0.42
     - 04:41:43
   * - katsura_bf_h4
     - scan stitch
     - 0.69
     - 04:42:21
   * - katsura_bf_h4
     - cts
     - 1.37
     - 04:43:55
   * - katsura_bf_h4
     - global route
     - 1.74
     - 04:49:31
   * - katsura_bf_h4
     - route
     - 3.95
     - 04:57:11
   * - katsura_bf_h4
     - eco extract
     - 0.43
     - 05:04:19
   * - katsura_bf_h4
     - eco clock
     - 5.73
     - 05:08:49
   * - katsura_bf_h4
     - eco shift_hold
     - 5.69
     - 05:14:57
   * - katsura_bf_h4
     - eco antenna
     - 5.47
     - 05:24:47
   * - katsura_bf_h4
     - eco electrical
     - 5.90
     - 05:31:35
   * - katsura_bf_h4
     - finish
     - 1.62
     - 05:37:43
   * - katsura_bf_h4
     - units
     - 1.43
     - 05:38:55
   * - katsura_bf_h4
     - check-scan-shift
     - 3.83
     - 05:42:37
   * - katsura_bf_h4
     - gatesim
     - 1.35
     - 05:44:29
   * - katsura_bf_h4
     - layout
     - 0.89
     - 05:40:49
   * - katsura_bf_h4
     - netlist
     - 0.56
     - 05:40:59
   * - katsura_bf_h4
     - signoff
     - 7.60
     - 05:55:15
   * - katsura_bf_h4
     - coverage
     - 1.06
     - 05:41:09
   * - katsura_bf_h4
     - design
     - 0.10
     - 05:40:43
   * - katsura_bf_h4
     - mutants
     - 0.95
     - 05:44:01
   * - katsura_bf_h4
     - bench
     - 1.00
     - 05:41:29
   * - katsura_bf_h4
     - decks
     - 1.47
     - 05:41:15
   * - katsura_bf_h4
     - rtl
     - 0.39
     - 05:41:43
   * - katsura_bf_h4
     - parasitics
     - 1.18
     - 05:41:57
   * - katsura_bf_h4
     - placement
     - 1.68
     - 05:42:01
   * - katsura_bf_h4
     - routing
     - 9.74
     - 05:51:55
   * - katsura_bf_h4
     - timing
     - 4.51
     - 05:46:03
   * - katsura_bf_h4
     - grid
     - 0.72
     - 05:45:05
   * - katsura_bf_h4
     - crossings
     - 0.78
     - 05:42:47
   * - katsura_bf_h4
     - check-four-state
     - 2.95
     - 05:42:53
   * - katsura_bf_h4
     - check-stop-restart
     - 9.13
     - 05:48:13
   * - katsura_bf_h4
     - power
     - 1.42
     - 05:53:27
   * - katsura_bf_h4
     - activity
     - 1.61
     - 05:46:37
   * - katsura_bf_h4
     - antenna
     - 0.74
     - 05:45:39
   * - katsura_bf_h4
     - macros
     - 0.42
     - 05:46:15
   * - katsura_bf_h4
     - drc
     - 4.33
     - 05:59:11
   * - katsura_bf_h4
     - lvs
     - 2.54
     - 05:54:23
   * - katsura_bf_h4
     - ir
     - 1.62
     - 05:54:33
   * - katsura_bf_h4
     - check-clock-latency
     - 0.99
     - 05:58:23
   * - katsura_bf_h4
     - check-floorplan
     - 0.12
     - 05:58:27
   * - katsura_bf_h4
     - check-power-grid
     - 0.43
     - 05:58:35
   * - katsura_bf_h4
     - check-idle-power
     - 0.89
     - 06:05:45
   * - katsura_bf_h4
     - path-excerpts
     - 3.87
     - 06:06:07
   * - katsura_bf_h4
     - channel-drop
     - 0.13
     - 06:06:09
   * - none
     - other
     - 5.83
     - 05:15:33

.. list-table:: Steps running at the machine's peak, 05:51:57
   :header-rows: 1

   * - level
     - step
     - GB
   * - katsura_bf_h4
     - routing
     - 9.72
   * - katsura_bf_h4
     - check-stop-restart
     - 7.91
   * - katsura_bf_h4
     - signoff
     - 6.67
   * - katsura_bf_h4
     - lvs
     - 2.02
   * - katsura_bf_h4
     - drc
     - 1.81
   * - none
     - other
     - 0.05
   * - katsura_bf_h4
     - runs/signoff-m-memory.rst
     - 0.02
