model11_1
=========

``make model`` (rumur, 4 threads a run, each run limited to 300 s) on commit
69fb2ea, which holds the transmit-pipeline model of release 1.1 (commit
2f812ca): the replay request may come in any cycle of a slot, no new flit is
granted while a replay is requested (constant ``REQUEST_BLOCKS_GRANT``), and
the replay starts from the flit that was naked. Every run ended as
``formal/model.mk`` asks: the runs of the rules pass, and each run with one
rule taken away finds its counterexample.

::

   run                     states      wall     result
   link                    154,850     4.2 s    No error found
   link_faults2            2,396,540   67.4 s   No error found
   link_lo                 167,906     4.3 s    No error found
   link_vlsm               2,858,795   91.4 s   No error found
   link_two_vlsm           523,049     14.3 s   No error found
   spec_link_up            5,373       0.1 s    accepted flit is not the expected one
   spec_duplicate          4,930       0.1 s    timer replay answered before the next
   spec_current            11,628      0.1 s    ALMP error
   spec_after              74,092      0.7 s    ALMP error
   spec_crossing           16,617      0.2 s    ALMP error
   pipe_skid2              3,043,561   101.1 s  No error found
   pipe_skid1              3,043,561   97.9 s   No error found
   pipe_window4            2,631,409   73.8 s   No error found
   pipe_no_hold            1,263       0.0 s    transmit latency
   pipe_no_drain           123         0.0 s    replay storage read and written in one cycle
   pipe_no_early_grant     46          0.0 s    granted beat missing from the skid
   pipe_no_arrival         397         0.0 s    lone channel not streaming
   pipe_no_request_block   118         0.0 s    new flit granted while a replay is requested

``pipe_no_request_block`` is release 1.0's table (a replay request does not
block the grant of its cycle) and fails on the first fault of the release 1.0
review rows; ``pipe_window4`` and the two skid runs hold the release 1.1 table.
What the model leaves out (no link partner, a window of two with both
channels, the start of a replay not reached by the failing run) is listed in
the models document.
