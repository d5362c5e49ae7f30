Runs
====

Each row is one run of the flow that decided something, with its record beside this page. Slack figures are at the SS corner with 5% derates and the locked uncertainties, with ideal clocks until a clock tree exists. Figures of the top rest on the shard's views and on placement parasitics until the top is routed, and are estimates. An empty cell means that the run did not reach the stage that gives the figure.

.. csv-table::
   :file: table.csv
   :header-rows: 1
