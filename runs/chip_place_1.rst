chip_place_1: the top logic did not fit the planned band
========================================================

The first floorplan of the real top (commit 8b05160's RTL with the flow later committed as 09f057a) found the top 1.6
times the plan's estimate, with the delay banks now two-port macros:

===========================  ===============  ==================
Figure                       Plan             Measured
===========================  ===============  ==================
top cells after synthesis    about 17,500     27,705
top flops                    about 4,400      8,241
top cell area                0.47 mm2         0.656 mm2
SRAM area in the band        0.113 mm2        0.230 mm2
band utilization, 443 um     about 60 %       90.9 % (floorplan)
===========================  ===============  ==================

The delay banks hold 5,066 flops (four-word windows for both delay sets, write
registers, tags), and the crossbar keeps every select three times (pending,
next, active: 1,632 flops). The floorplan script now sizes the band from the
synthesized cell area, the scan swap's growth and a 7 % placement allowance for
60 % band utilization, and makes the core square. The die grew from the plan's
2.65 mm (which left out the bond pads and the seal-ring offset) to about
3.1 mm.

The first placement at the new size (band 646 um) met 60.3 % band utilization
and 0 global-route overflow, but one path failed by 11.792 ns: ``spi_cs_n`` ran
from its pad straight into the core's synchronizer, so the crossing bound of
7.5 ns also counted the 18 ns board delay of the SPI budget. The RTL now
synchronizes a transaction flag from the SPI side (set by ``spi_sck``, cleared
only by ``spi_cs_n`` high), so the crossing starts at a register. Run
chip_place_2 has the result.
