# Full-scale flag (release 1.5)

Release 1.5 adds a sticky full-scale flag to `STATUS` as a metal-only change on release 1.4's routed database. The flag is set in every core_clk cycle in which a byte of the DAC output register `dac_data` is 0x7F (+127) or 0x80 (-128), and it stays set until software clears it. `dac_data` is 0 in every cycle without `dac_valid`, so an idle output never sets it.

## Registers

| Register | Address | Bit | Access | Function |
|---|---|---|---|---|
| `STATUS` | 0x002 | 5 | read | full-scale flag (release 1.4 and earlier: always 0) |
| `CONTROL` | 0x001 | 4 | write 1 | clears the full-scale flag; writing 0 has no effect |

A write to `CONTROL` must enable byte 0 (`wstrb[0]`) for bit 4 to count, as for the command bits 3 to 0, and bit 4 can be written together with them. When a full-scale byte and a clear fall in the same core_clk cycle, the set wins, so a sample at full scale is never lost to a clear. The flag has no reset (the spare flip-flop has none): its state after power-up is unknown, and software clears it after reset. A clearing `CONTROL` write that a reset cuts off may still clear the flag.

## Logic

The clear is taken in the core domain from `u_cmd.pending`, which is high for exactly one core_clk cycle for each request that the core takes. A request that is not a coefficient-set access (`req_addr[9]` low) reaches the core only as a `CONTROL` write, so `pending & ~req_addr[9] & req_wdata[4] & req_wstrb[0]` is a clearing write. The read path ORs `is_status & flag` into bit 5 of the read mux (`u_cfg.local_rdata[5]`, which is 0 at `STATUS`). The flag crosses from core_clk to cfg_clk as an ordinary path, since cfg_clk is core_clk/2 with aligned edges.

Every register of the slice is a scan flop with QN only, so register taps carry the complement. The detect works on the complemented DAC bytes, which is the same test because 0x7F and 0x80 are each other's complement: per byte, one tree finds bits 6 to 0 all ones with bit 7 clear, and one finds them all zeros with bit 7 set. The spare flop stores the complement of the flag, so its QN is the flag.

`patch.v` holds 69 gates and the flop. Each byte takes 13 gates (an inverter for bit 7 and six two-input gates for each 7-bit detect) and one more to combine its zeros detect, since the spares offer no wider gate. The four bytes need 56 gates, and the clear, flag register and read bit 13 more. `needs.csv` gives the gates by function (`python3 scripts/metal_eco_map.py needs eco/full_scale/patch.v > eco/full_scale/needs.csv`).

## Patch netlist

- Cells are the spare functions without their threshold suffix: `NAND2x1`, `NOR2x1`, `INVx1`, `XOR2x1`, `XNOR2x1`, `AO22x1` (or `AOI22x1`), `BUFx2`, and one `SDFHx1`.
- An input port names a net of the base, or an instance pin as `INSTANCE/PIN` (the escaped names of the flat netlist). `1'b0` and `1'b1` are the cluster's low and high ties.
- An output port is a new net, and its `cut` attribute names the base net whose loads it takes over.
- The flop's `CLK`, `SE` and `SI` stay as the spare has them, and only `D` is rewired. Its QN net is the spare's scan-out net, which gains the patch's loads.

## Proof

`equiv.sby` proves the patch equal to the behavioural flag (`flag_model.v`) in functional mode, from equal flag states, by k-induction. The `sabotaged` task runs the same proof on `tests/cases/metal_full_scale_bad.v`, which must fail.

    cd eco/full_scale
    sby -f -d /tmp/full_scale_proof equiv.sby proof
    sby -f -d /tmp/full_scale_sabotaged equiv.sby sabotaged

## Flow

`flow/metal_eco.py` takes a final folder (`amxeq_slice.odb`, `amxeq_slice_ss.spef`) and the patch to a new final folder with database, DEF, netlist, parasitics and GDS:

    python3 flow/metal_eco.py --base build/grade_sp/eco_final --patch eco/full_scale/patch.v --out build/full_scale

A database synthesized without the kept nets takes stand-ins (`--rename tests/cases/metal_standins.csv`).

1. `scripts/metal_eco_map.tcl` maps every gate onto a free spare of its function, greedily by distance to the mean of what it connects to, and the flop onto the free spare flop of core_clk that gives the shortest chain to its D. It writes `map/mapping.csv` and `map/mapping.txt` (gates by function, distances, taps, and setup slack at SS before and after).
2. `flow/metal_eco.tcl` applies the mapping to the database and writes the patched DEF with the changed nets unrouted.
3. A scratch session from that DEF holds every other net as special wiring and routes the changed nets on M1 to M4. Their wiring is spliced into the patched DEF.
4. The router's checker runs around the changed nets. The router does not judge corner spacing against special wiring, so each corner-spacing marker becomes a keep-out, and the nets in it are routed again among the others, on the first pass's guides.
5. The final database, netlist and parasitics are written from the DEF, the GDS by `flow/stream_gds.py` (which gives the LEFs by full path, so the DEF's folder does not matter), and `final/slack.txt` gives the extracted setup slack of the tapped paths, the flop's D and the cut loads.

`changed_nets.txt` lists the changed nets: taps, new nets, the spare ties that lose or gain pins, and the flop's tie. Sign-off's `nets_rerouted` must equal their number.

## Taps above M4

Every changed net is rebuilt on M1 to M4, so a tapped net must have no wires on M5 or above. Such a tap moves to a net that buffers join to it, or to its complement behind an extra spare inverter, and the mapping report names each move. A tap with neither stops the mapping. Register outputs often run on M5 in this block (in release 1.4's trial t1, 9 of the 32 `dac_data` taps and 12 of the 32 `req_wdata` registers), and `req_wdata[4]` had no clean copy there.

`trial.toml` runs the frozen and routing checks of a trial result against its base. It is a trial configuration, not release 1.5's.
