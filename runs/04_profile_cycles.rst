Profile cycles with one lane
============================

After the switch to one lane (commit 6a39b54), four bench runs read
``profile_cycles`` above the model's issue cycles plus the specified overhead
of 24:

.. list-table::
   :header-rows: 1

   * - run
     - model
     - read, token queue of 16
     - read, queue of 24
     - read, word drain (cd189b3)
   * - normal
     - 2,048
     - 2,075
     - 2,066
     - 2,067
   * - nopeak
     - 2,048
     - 2,081
     - 2,066
     - 2,066
   * - workload
     - 2,048
     - 2,112
     - 2,087
     - 2,067
   * - backlog
     - 2,048
     - 2,080
     - 2,068
     - 2,066

With one lane every issue cycle sends a token, so the issue window counted
twelve tokens in flight and the 16-entry queue throttled the gather whenever
it held three; the throttled cycles count. A queue of 24 removed that, but the
workload still lost cycles where a point moved the window by several words,
since the window wrote one leaving word a cycle and held its queue meanwhile.
Each window slot now keeps its word until it is written, so such a token is
taken in one cycle, and the queue could shrink to 14 entries. All eleven runs
pass.
