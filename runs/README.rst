Runs
====

``runs.csv`` has one row for each run that decided something. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps setup and 8 ps
hold uncertainty and ideal clocks before the tree. Hold before the tree is
shown for reference only. Area is standard-cell area without macros. Each
run has a record:

- ``synth_engines.rst``: the first full synthesis and the engine count.
- ``place_e4.rst``: the first placement of the four-engine base.
