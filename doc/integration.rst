Downhaul-RSW integration notes
==============================

These notes are completed at hand-off, from the signed-off databases.

Hand-off views
--------------

GDS
~~~

LEF
~~~

Liberty
~~~~~~~

Netlist
~~~~~~~

SPEF
~~~~

SDC
~~~

Clock and reset hookup
----------------------

Skew schedule
-------------

Register-ring address
---------------------
