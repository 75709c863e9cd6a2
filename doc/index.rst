Receive pool classifier
=======================

The receive pool classifier picks, for each frame received by a four-port
200GbE SR-IOV server Ethernet controller, the virtual pools that take the frame
and the pool that owns it. It is built in ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
   release
