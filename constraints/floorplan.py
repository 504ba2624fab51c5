# Placement regions, run by nextpnr before placement
#
# Columns and rows are nextpnr tile coordinates of the LFE5U-85F (126 x 95 tiles,
# row 0 at the top). Only logic cells and block RAMs are constrained; pads, PLLs,
# edge clocks and gearing cells keep their sites.

REGIONS = {
    # host link receive domain beside its bank 7 pads, left side, upper half
    "link_rx": ((1, 6, 42, 50), ("core.link.rx.", "core.link.ingress.",
                                 "core.link.cross_host_ctrl.sync_acknowledge.", "core.link.cross_nak.sync_acknowledge.")),

    # host link transmit domain beside its bank 2 pads, right side, upper half,
    # with the synchronizers into it, whose stages the placer otherwise pulls toward their sources
    "link_tx": ((84, 4, 125, 40), ("core.link.tx.", "core.link.cross_ack.sync.",
                                   "core.link.cross_limit.sync.", "core.link.cross_written.sync.",
                                   "core.link.cross_received.sync.",
                                   "core.link.cross_rewind.sync_request.", "core.link.cross_nak.sync_request.")),

    # the link state into tx_sclk, kept in a small box beside the transmit logic because in the
    # transmit region the placer still drew its first stage up to 2.5 ns from the second
    "tx_status_sync": ((110, 20, 113, 23), ("core.link.sync_tx_status.",)),

    # The channels' readies, registered a second time beside the scheduler's command
    # choice, so the route across the die ends at a flip-flop and not in that choice.
    # Yosys names these registers after the nets they drive, so they are found by
    # their floorplan_region attribute.
    "ready_stage": ((56, 50, 59, 53), ()),

    # SDRAM controller, map cache, USB bridge and trace capture beside banks 3 and 4. Trace
    # capture taps the channels' command and event buses, and placed freely it sat in the
    # middle of the die among those buses and the scheduler, where the router ran out of wires.
    "sdram": ((92, 42, 125, 93), ("core.sdram.", "core.map.", "core.usb.", "core.trace.")),
}

KINDS = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

for region, ((x0, y0, x1, y1), prefixes) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    count = 0
    for name, cell in ctx.cells:
        marked = "floorplan_region" in cell.attrs and str(cell.attrs["floorplan_region"]) == region
        if cell.type in KINDS and (marked or (prefixes and name.startswith(prefixes))):
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count == 0:
        raise RuntimeError(f"floorplan: region {region} matches no cell")
    print(f"floorplan: {count} cells in {region} ({x0},{y0})-({x1},{y1})")
