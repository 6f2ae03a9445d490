Sizing the bank by its contexts
===============================

The plan sized the bank at 58,000 cells with 32 contexts. The first synthesis of the complete bank RTL at 32
contexts gave 82,841 cells and 32,649 flops, 43% over. Most of the excess is the 64 slot pointers of every
context: 16,384 flops at 32 contexts, 2,048 clock gates and the read mux that picks one pointer of one context,
about 35,000 cells in all. Writing the mux as an AND-OR tree changed nothing.

We synthesized the bank again after the second review's changes, at the slow corner with LVT cells and the
bank's own constraints, at several context counts. Slack is the synthesis tool's own layout estimate.

.. list-table::
   :header-rows: 1

   * - Contexts
     - Cells
     - Flops
     - Clock gates
     - Area (um2, macros included)
     - Estimated slack (ps)
   * - 32
     - 85,057
     - 32,784
     - 2,575
     - 25,667.7
     - -18
   * - 24
     - 67,372
     - 26,808
     - 2,007
     - 23,035.5
     - -10
   * - 20
     - 60,430
     - 23,820
     - 1,723
     - 21,745.4
     - -8
   * - 19
     - 58,056
     - 23,073
     - 1,652
     - 21,395.5
     - -13
   * - 16
     - 52,544
     - 20,811
     - 1,439
     - 20,392.2
     - -13

A context costs about 1,850 cells between 16 and 24 contexts and 2,210 between 24 and 32. ``CONTEXTS`` = 19 comes
nearest the plan's 58,000 cells, so the package now sets 19, and four banks carry 76 tunnels at once. The worst
estimated paths at every count were the registered ``wr_ready`` and ``cmd_ready`` outputs against their port
budgets, then the retire scan's context pick.
