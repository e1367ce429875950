Run 03: floorplan rework at five taps
=====================================

With the tap count at five (commit 69d4d17), the first floorplan left 17.7% of
the core outside every region and nearly empty, while the strip west of the
SRAM stack, 100 um wide, carried every survivor bus to the traceback. A trial
global route after placement had 777 gcell edges over capacity.

We traced four causes. The register file read back all 200 tap bits through
the west strip, so its read-back multiplexer now sits in the north band and
only the selected word runs south. The three copies of each SRAM write bit
shared one net that went round the west end of the stack, so the write
registers now sit at their SRAM pins behind a buffer at the channel's east
end. The ends of the stack were crowded, so lanes without rows run along both
ends and the stack moved to 230 um from the west edge. The supply via stacks
closed about five vertical tracks under every TopMetal1 strap, so they now
use two cut columns.

================================= ================= =================
figure                            before            after
================================= ================= =================
core outside every region         17.7%             2.5% (hold rows)
stack from the west edge          99.8 um           230.4 um
trial global route over capacity  777 edges         0
placed setup WNS, slow corner     +0.277 ns         +0.189 ns
floorplan check                   0 misses          0 misses
================================= ================= =================

Hold cells could not be placed inside the regions, so the hold rows in the
channels and bank 0's strip stay outside them. The global-route margin is
thin: across trials the route after the clock tree showed 0 to 15 tracks
over at a few edges, and the current layout routes at 0.
