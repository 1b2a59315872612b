import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# one PLL per side, as in the transmit link: CLKOP through ECLKSYNCB to the
# edge clock, CLKOS straight to the slow clock of each gearbox
DESIGN = """
module gears(input logic ref_clk, input logic [3:0] d, output logic right2, output logic right3, output logic left);
  logic fast, slow, left_fast, left_slow, eclk2, eclk3, eclk_left;
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOP_CPHASE(1), .CLKOS_CPHASE(3),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"))
    right_pll (.CLKI(ref_clk), .CLKFB(fast), .RST(1'b0), .STDBY(1'b0), .CLKOP(fast), .CLKOS(slow));
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOP_CPHASE(1), .CLKOS_CPHASE(3),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"))
    left_pll (.CLKI(ref_clk), .CLKFB(left_fast), .RST(1'b0), .STDBY(1'b0), .CLKOP(left_fast), .CLKOS(left_slow));
  ECLKSYNCB sync2 (.ECLKI(fast), .STOP(1'b0), .ECLKO(eclk2));
  ECLKSYNCB sync3 (.ECLKI(fast), .STOP(1'b0), .ECLKO(eclk3));
  ECLKSYNCB sync_left (.ECLKI(left_fast), .STOP(1'b0), .ECLKO(eclk_left));
  ODDRX2F gear2 (.SCLK(slow), .ECLK(eclk2), .RST(1'b0), .D0(d[0]), .D1(d[1]), .D2(d[2]), .D3(d[3]), .Q(right2));
  ODDRX2F gear3 (.SCLK(slow), .ECLK(eclk3), .RST(1'b0), .D0(d[0]), .D1(d[1]), .D2(d[2]), .D3(d[3]), .Q(right3));
  ODDRX2F gear_left (.SCLK(left_slow), .ECLK(eclk_left), .RST(1'b0),
    .D0(d[0]), .D1(d[1]), .D2(d[2]), .D3(d[3]), .Q(left));
endmodule
"""

PINS = """
LOCATE COMP "ref_clk" SITE "A6";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "right2" SITE "C18";
IOBUF PORT "right2" IO_TYPE=LVDS;
LOCATE COMP "right3" SITE "L16";
IOBUF PORT "right3" IO_TYPE=LVDS;
LOCATE COMP "left" SITE "N3";
IOBUF PORT "left" IO_TYPE=LVDS;
"""


def test_routed_arrivals_of_the_gearbox_clocks(tmp_path):
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} not found"
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    (tmp_path / "gears.sv").write_text(DESIGN)
    (tmp_path / "gears.lpf").write_text(PINS)
    subprocess.run(["yosys", "-q", "-p", f"read_slang -v {datdir}/ecp5/cells_bb.v gears.sv --top gears; "
                    "synth_ecp5 -nowidelut -top gears -json gears.json"], cwd=tmp_path, check=True)
    environment = dict(os.environ, CLOCK_ARRIVAL_OUT=str(tmp_path / "arrivals.json"))
    run = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", "gears.json",
                          "--lpf", "gears.lpf", "--lpf-allow-unconstrained", "--seed", "1",
                          "--post-route", str(ROOT / "flow" / "clock_arrival.py"), "--textcfg", "gears.config"],
                         cwd=tmp_path, env=environment, capture_output=True, text=True)
    assert run.returncode == 0, run.stderr[-2000:]

    arrivals = json.loads((tmp_path / "arrivals.json").read_text())
    assert len(arrivals["gearboxes"]) == 3
    for gearbox in arrivals["gearboxes"]:
        edge = [row for row in arrivals["sinks"][gearbox["eclk"]] if row[0] == gearbox["cell"]]
        slow = [row for row in arrivals["sinks"][gearbox["sclk"]] if row[0] == gearbox["cell"]]
        assert edge and slow and arrivals["trees"][gearbox["eclk"]]["root"].endswith(".CLKOP")
        assert arrivals["trees"][gearbox["sclk"]]["root"].endswith(".CLKOS")
        # the edge clock passes ECLKSYNCB and the bank's edge clock buffer on
        # ordinary routed pips; the slow clock's spine hops bound its late side
        assert edge[0][2] == edge[0][3] > 0
        assert 0 < slow[0][2] < slow[0][3]

    check = subprocess.run([sys.executable, str(ROOT / "flow" / "check_gearbox_phase.py"),
                            str(tmp_path / "arrivals.json"), str(tmp_path / "gears.json"), "--top", "gears"],
                           capture_output=True, text=True)
    assert check.returncode == 0 and "3 gearboxes" in check.stdout, check.stdout
