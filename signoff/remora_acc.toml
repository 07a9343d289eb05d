include = "signoff/remora_acc.limits.toml"
design = "design.json"
patience = 4

# CI points slice_views at views written from the slice's global placement. slice_layout is the slice GDS that the
# top's own GDS merged, the ECO's result.
# top is the top's flow folder (make's ACC); -D top=FOLDER judges another.
[vars]
slice_views = "build/remora_slice/base/views"
slice_layout = "build/remora_slice/signed/results/6_final.gds"
top = "build/remora_acc"

[files]
synth = "$top/results/1_2_yosys.v"
odb = "$top/results/6_final.odb"
gds = "$top/results/6_final.gds"

# feed points every 4 um along the M9 straps under each rail's bumps, from make acc-power-sources
[power]
sources.VDD = [
  ["M9", 5.240, 6.500], ["M9", 5.240, 10.500], ["M9", 5.240, 14.500], ["M9", 5.240, 18.500],
  ["M9", 5.240, 56.500], ["M9", 5.240, 60.500], ["M9", 5.240, 64.500], ["M9", 5.240, 68.500],
  ["M9", 5.240, 106.500], ["M9", 5.240, 110.500], ["M9", 5.240, 114.500], ["M9", 5.240, 118.500],
  ["M9", 5.240, 156.500], ["M9", 5.240, 160.500], ["M9", 5.240, 164.500], ["M9", 5.240, 168.500],
  ["M9", 5.240, 206.500], ["M9", 5.240, 210.500], ["M9", 5.240, 214.500], ["M9", 5.240, 218.500],
  ["M9", 5.240, 256.500], ["M9", 5.240, 260.500], ["M9", 5.240, 264.500], ["M9", 5.240, 268.500],
  ["M9", 5.240, 306.500], ["M9", 5.240, 310.500], ["M9", 5.240, 314.500], ["M9", 5.240, 318.500],
  ["M9", 10.640, 6.500], ["M9", 10.640, 10.500], ["M9", 10.640, 14.500], ["M9", 10.640, 18.500],
  ["M9", 10.640, 56.500], ["M9", 10.640, 60.500], ["M9", 10.640, 64.500], ["M9", 10.640, 68.500],
  ["M9", 10.640, 106.500], ["M9", 10.640, 110.500], ["M9", 10.640, 114.500], ["M9", 10.640, 118.500],
  ["M9", 10.640, 156.500], ["M9", 10.640, 160.500], ["M9", 10.640, 164.500], ["M9", 10.640, 168.500],
  ["M9", 10.640, 206.500], ["M9", 10.640, 210.500], ["M9", 10.640, 214.500], ["M9", 10.640, 218.500],
  ["M9", 10.640, 256.500], ["M9", 10.640, 260.500], ["M9", 10.640, 264.500], ["M9", 10.640, 268.500],
  ["M9", 10.640, 306.500], ["M9", 10.640, 310.500], ["M9", 10.640, 314.500], ["M9", 10.640, 318.500],
  ["M9", 16.040, 6.500], ["M9", 16.040, 10.500], ["M9", 16.040, 14.500], ["M9", 16.040, 18.500],
  ["M9", 16.040, 56.500], ["M9", 16.040, 60.500], ["M9", 16.040, 64.500], ["M9", 16.040, 68.500],
  ["M9", 16.040, 106.500], ["M9", 16.040, 110.500], ["M9", 16.040, 114.500], ["M9", 16.040, 118.500],
  ["M9", 16.040, 156.500], ["M9", 16.040, 160.500], ["M9", 16.040, 164.500], ["M9", 16.040, 168.500],
  ["M9", 16.040, 206.500], ["M9", 16.040, 210.500], ["M9", 16.040, 214.500], ["M9", 16.040, 218.500],
  ["M9", 16.040, 256.500], ["M9", 16.040, 260.500], ["M9", 16.040, 264.500], ["M9", 16.040, 268.500],
  ["M9", 16.040, 306.500], ["M9", 16.040, 310.500], ["M9", 16.040, 314.500], ["M9", 16.040, 318.500],
  ["M9", 59.240, 6.500], ["M9", 59.240, 10.500], ["M9", 59.240, 14.500], ["M9", 59.240, 18.500],
  ["M9", 59.240, 56.500], ["M9", 59.240, 60.500], ["M9", 59.240, 64.500], ["M9", 59.240, 68.500],
  ["M9", 59.240, 106.500], ["M9", 59.240, 110.500], ["M9", 59.240, 114.500], ["M9", 59.240, 118.500],
  ["M9", 59.240, 156.500], ["M9", 59.240, 160.500], ["M9", 59.240, 164.500], ["M9", 59.240, 168.500],
  ["M9", 59.240, 206.500], ["M9", 59.240, 210.500], ["M9", 59.240, 214.500], ["M9", 59.240, 218.500],
  ["M9", 59.240, 256.500], ["M9", 59.240, 260.500], ["M9", 59.240, 264.500], ["M9", 59.240, 268.500],
  ["M9", 59.240, 306.500], ["M9", 59.240, 310.500], ["M9", 59.240, 314.500], ["M9", 59.240, 318.500],
  ["M9", 64.640, 6.500], ["M9", 64.640, 10.500], ["M9", 64.640, 14.500], ["M9", 64.640, 18.500],
  ["M9", 64.640, 56.500], ["M9", 64.640, 60.500], ["M9", 64.640, 64.500], ["M9", 64.640, 68.500],
  ["M9", 64.640, 106.500], ["M9", 64.640, 110.500], ["M9", 64.640, 114.500], ["M9", 64.640, 118.500],
  ["M9", 64.640, 156.500], ["M9", 64.640, 160.500], ["M9", 64.640, 164.500], ["M9", 64.640, 168.500],
  ["M9", 64.640, 206.500], ["M9", 64.640, 210.500], ["M9", 64.640, 214.500], ["M9", 64.640, 218.500],
  ["M9", 64.640, 256.500], ["M9", 64.640, 260.500], ["M9", 64.640, 264.500], ["M9", 64.640, 268.500],
  ["M9", 64.640, 306.500], ["M9", 64.640, 310.500], ["M9", 64.640, 314.500], ["M9", 64.640, 318.500],
  ["M9", 70.040, 6.500], ["M9", 70.040, 10.500], ["M9", 70.040, 14.500], ["M9", 70.040, 18.500],
  ["M9", 70.040, 56.500], ["M9", 70.040, 60.500], ["M9", 70.040, 64.500], ["M9", 70.040, 68.500],
  ["M9", 70.040, 106.500], ["M9", 70.040, 110.500], ["M9", 70.040, 114.500], ["M9", 70.040, 118.500],
  ["M9", 70.040, 156.500], ["M9", 70.040, 160.500], ["M9", 70.040, 164.500], ["M9", 70.040, 168.500],
  ["M9", 70.040, 206.500], ["M9", 70.040, 210.500], ["M9", 70.040, 214.500], ["M9", 70.040, 218.500],
  ["M9", 70.040, 256.500], ["M9", 70.040, 260.500], ["M9", 70.040, 264.500], ["M9", 70.040, 268.500],
  ["M9", 70.040, 306.500], ["M9", 70.040, 310.500], ["M9", 70.040, 314.500], ["M9", 70.040, 318.500],
  ["M9", 107.840, 6.500], ["M9", 107.840, 10.500], ["M9", 107.840, 14.500], ["M9", 107.840, 18.500],
  ["M9", 107.840, 56.500], ["M9", 107.840, 60.500], ["M9", 107.840, 64.500], ["M9", 107.840, 68.500],
  ["M9", 107.840, 106.500], ["M9", 107.840, 110.500], ["M9", 107.840, 114.500], ["M9", 107.840, 118.500],
  ["M9", 107.840, 156.500], ["M9", 107.840, 160.500], ["M9", 107.840, 164.500], ["M9", 107.840, 168.500],
  ["M9", 107.840, 206.500], ["M9", 107.840, 210.500], ["M9", 107.840, 214.500], ["M9", 107.840, 218.500],
  ["M9", 107.840, 256.500], ["M9", 107.840, 260.500], ["M9", 107.840, 264.500], ["M9", 107.840, 268.500],
  ["M9", 107.840, 306.500], ["M9", 107.840, 310.500], ["M9", 107.840, 314.500], ["M9", 107.840, 318.500],
  ["M9", 113.240, 6.500], ["M9", 113.240, 10.500], ["M9", 113.240, 14.500], ["M9", 113.240, 18.500],
  ["M9", 113.240, 56.500], ["M9", 113.240, 60.500], ["M9", 113.240, 64.500], ["M9", 113.240, 68.500],
  ["M9", 113.240, 106.500], ["M9", 113.240, 110.500], ["M9", 113.240, 114.500], ["M9", 113.240, 118.500],
  ["M9", 113.240, 156.500], ["M9", 113.240, 160.500], ["M9", 113.240, 164.500], ["M9", 113.240, 168.500],
  ["M9", 113.240, 206.500], ["M9", 113.240, 210.500], ["M9", 113.240, 214.500], ["M9", 113.240, 218.500],
  ["M9", 113.240, 256.500], ["M9", 113.240, 260.500], ["M9", 113.240, 264.500], ["M9", 113.240, 268.500],
  ["M9", 113.240, 306.500], ["M9", 113.240, 310.500], ["M9", 113.240, 314.500], ["M9", 113.240, 318.500],
  ["M9", 118.640, 6.500], ["M9", 118.640, 10.500], ["M9", 118.640, 14.500], ["M9", 118.640, 18.500],
  ["M9", 118.640, 56.500], ["M9", 118.640, 60.500], ["M9", 118.640, 64.500], ["M9", 118.640, 68.500],
  ["M9", 118.640, 106.500], ["M9", 118.640, 110.500], ["M9", 118.640, 114.500], ["M9", 118.640, 118.500],
  ["M9", 118.640, 156.500], ["M9", 118.640, 160.500], ["M9", 118.640, 164.500], ["M9", 118.640, 168.500],
  ["M9", 118.640, 206.500], ["M9", 118.640, 210.500], ["M9", 118.640, 214.500], ["M9", 118.640, 218.500],
  ["M9", 118.640, 256.500], ["M9", 118.640, 260.500], ["M9", 118.640, 264.500], ["M9", 118.640, 268.500],
  ["M9", 118.640, 306.500], ["M9", 118.640, 310.500], ["M9", 118.640, 314.500], ["M9", 118.640, 318.500],
  ["M9", 156.440, 6.500], ["M9", 156.440, 10.500], ["M9", 156.440, 14.500], ["M9", 156.440, 18.500],
  ["M9", 156.440, 56.500], ["M9", 156.440, 60.500], ["M9", 156.440, 64.500], ["M9", 156.440, 68.500],
  ["M9", 156.440, 106.500], ["M9", 156.440, 110.500], ["M9", 156.440, 114.500], ["M9", 156.440, 118.500],
  ["M9", 156.440, 156.500], ["M9", 156.440, 160.500], ["M9", 156.440, 164.500], ["M9", 156.440, 168.500],
  ["M9", 156.440, 206.500], ["M9", 156.440, 210.500], ["M9", 156.440, 214.500], ["M9", 156.440, 218.500],
  ["M9", 156.440, 256.500], ["M9", 156.440, 260.500], ["M9", 156.440, 264.500], ["M9", 156.440, 268.500],
  ["M9", 156.440, 306.500], ["M9", 156.440, 310.500], ["M9", 156.440, 314.500], ["M9", 156.440, 318.500],
  ["M9", 161.840, 6.500], ["M9", 161.840, 10.500], ["M9", 161.840, 14.500], ["M9", 161.840, 18.500],
  ["M9", 161.840, 56.500], ["M9", 161.840, 60.500], ["M9", 161.840, 64.500], ["M9", 161.840, 68.500],
  ["M9", 161.840, 106.500], ["M9", 161.840, 110.500], ["M9", 161.840, 114.500], ["M9", 161.840, 118.500],
  ["M9", 161.840, 156.500], ["M9", 161.840, 160.500], ["M9", 161.840, 164.500], ["M9", 161.840, 168.500],
  ["M9", 161.840, 206.500], ["M9", 161.840, 210.500], ["M9", 161.840, 214.500], ["M9", 161.840, 218.500],
  ["M9", 161.840, 256.500], ["M9", 161.840, 260.500], ["M9", 161.840, 264.500], ["M9", 161.840, 268.500],
  ["M9", 161.840, 306.500], ["M9", 161.840, 310.500], ["M9", 161.840, 314.500], ["M9", 161.840, 318.500],
  ["M9", 167.240, 6.500], ["M9", 167.240, 10.500], ["M9", 167.240, 14.500], ["M9", 167.240, 18.500],
  ["M9", 167.240, 56.500], ["M9", 167.240, 60.500], ["M9", 167.240, 64.500], ["M9", 167.240, 68.500],
  ["M9", 167.240, 106.500], ["M9", 167.240, 110.500], ["M9", 167.240, 114.500], ["M9", 167.240, 118.500],
  ["M9", 167.240, 156.500], ["M9", 167.240, 160.500], ["M9", 167.240, 164.500], ["M9", 167.240, 168.500],
  ["M9", 167.240, 206.500], ["M9", 167.240, 210.500], ["M9", 167.240, 214.500], ["M9", 167.240, 218.500],
  ["M9", 167.240, 256.500], ["M9", 167.240, 260.500], ["M9", 167.240, 264.500], ["M9", 167.240, 268.500],
  ["M9", 167.240, 306.500], ["M9", 167.240, 310.500], ["M9", 167.240, 314.500], ["M9", 167.240, 318.500],
  ["M9", 205.040, 6.500], ["M9", 205.040, 10.500], ["M9", 205.040, 14.500], ["M9", 205.040, 18.500],
  ["M9", 205.040, 56.500], ["M9", 205.040, 60.500], ["M9", 205.040, 64.500], ["M9", 205.040, 68.500],
  ["M9", 205.040, 106.500], ["M9", 205.040, 110.500], ["M9", 205.040, 114.500], ["M9", 205.040, 118.500],
  ["M9", 205.040, 156.500], ["M9", 205.040, 160.500], ["M9", 205.040, 164.500], ["M9", 205.040, 168.500],
  ["M9", 205.040, 206.500], ["M9", 205.040, 210.500], ["M9", 205.040, 214.500], ["M9", 205.040, 218.500],
  ["M9", 205.040, 256.500], ["M9", 205.040, 260.500], ["M9", 205.040, 264.500], ["M9", 205.040, 268.500],
  ["M9", 205.040, 306.500], ["M9", 205.040, 310.500], ["M9", 205.040, 314.500], ["M9", 205.040, 318.500],
  ["M9", 210.440, 6.500], ["M9", 210.440, 10.500], ["M9", 210.440, 14.500], ["M9", 210.440, 18.500],
  ["M9", 210.440, 56.500], ["M9", 210.440, 60.500], ["M9", 210.440, 64.500], ["M9", 210.440, 68.500],
  ["M9", 210.440, 106.500], ["M9", 210.440, 110.500], ["M9", 210.440, 114.500], ["M9", 210.440, 118.500],
  ["M9", 210.440, 156.500], ["M9", 210.440, 160.500], ["M9", 210.440, 164.500], ["M9", 210.440, 168.500],
  ["M9", 210.440, 206.500], ["M9", 210.440, 210.500], ["M9", 210.440, 214.500], ["M9", 210.440, 218.500],
  ["M9", 210.440, 256.500], ["M9", 210.440, 260.500], ["M9", 210.440, 264.500], ["M9", 210.440, 268.500],
  ["M9", 210.440, 306.500], ["M9", 210.440, 310.500], ["M9", 210.440, 314.500], ["M9", 210.440, 318.500],
  ["M9", 215.840, 6.500], ["M9", 215.840, 10.500], ["M9", 215.840, 14.500], ["M9", 215.840, 18.500],
  ["M9", 215.840, 56.500], ["M9", 215.840, 60.500], ["M9", 215.840, 64.500], ["M9", 215.840, 68.500],
  ["M9", 215.840, 106.500], ["M9", 215.840, 110.500], ["M9", 215.840, 114.500], ["M9", 215.840, 118.500],
  ["M9", 215.840, 156.500], ["M9", 215.840, 160.500], ["M9", 215.840, 164.500], ["M9", 215.840, 168.500],
  ["M9", 215.840, 206.500], ["M9", 215.840, 210.500], ["M9", 215.840, 214.500], ["M9", 215.840, 218.500],
  ["M9", 215.840, 256.500], ["M9", 215.840, 260.500], ["M9", 215.840, 264.500], ["M9", 215.840, 268.500],
  ["M9", 215.840, 306.500], ["M9", 215.840, 310.500], ["M9", 215.840, 314.500], ["M9", 215.840, 318.500],
  ["M9", 259.040, 6.500], ["M9", 259.040, 10.500], ["M9", 259.040, 14.500], ["M9", 259.040, 18.500],
  ["M9", 259.040, 56.500], ["M9", 259.040, 60.500], ["M9", 259.040, 64.500], ["M9", 259.040, 68.500],
  ["M9", 259.040, 106.500], ["M9", 259.040, 110.500], ["M9", 259.040, 114.500], ["M9", 259.040, 118.500],
  ["M9", 259.040, 156.500], ["M9", 259.040, 160.500], ["M9", 259.040, 164.500], ["M9", 259.040, 168.500],
  ["M9", 259.040, 206.500], ["M9", 259.040, 210.500], ["M9", 259.040, 214.500], ["M9", 259.040, 218.500],
  ["M9", 259.040, 256.500], ["M9", 259.040, 260.500], ["M9", 259.040, 264.500], ["M9", 259.040, 268.500],
  ["M9", 259.040, 306.500], ["M9", 259.040, 310.500], ["M9", 259.040, 314.500], ["M9", 259.040, 318.500],
  ["M9", 264.440, 6.500], ["M9", 264.440, 10.500], ["M9", 264.440, 14.500], ["M9", 264.440, 18.500],
  ["M9", 264.440, 56.500], ["M9", 264.440, 60.500], ["M9", 264.440, 64.500], ["M9", 264.440, 68.500],
  ["M9", 264.440, 106.500], ["M9", 264.440, 110.500], ["M9", 264.440, 114.500], ["M9", 264.440, 118.500],
  ["M9", 264.440, 156.500], ["M9", 264.440, 160.500], ["M9", 264.440, 164.500], ["M9", 264.440, 168.500],
  ["M9", 264.440, 206.500], ["M9", 264.440, 210.500], ["M9", 264.440, 214.500], ["M9", 264.440, 218.500],
  ["M9", 264.440, 256.500], ["M9", 264.440, 260.500], ["M9", 264.440, 264.500], ["M9", 264.440, 268.500],
  ["M9", 264.440, 306.500], ["M9", 264.440, 310.500], ["M9", 264.440, 314.500], ["M9", 264.440, 318.500],
  ["M9", 269.840, 6.500], ["M9", 269.840, 10.500], ["M9", 269.840, 14.500], ["M9", 269.840, 18.500],
  ["M9", 269.840, 56.500], ["M9", 269.840, 60.500], ["M9", 269.840, 64.500], ["M9", 269.840, 68.500],
  ["M9", 269.840, 106.500], ["M9", 269.840, 110.500], ["M9", 269.840, 114.500], ["M9", 269.840, 118.500],
  ["M9", 269.840, 156.500], ["M9", 269.840, 160.500], ["M9", 269.840, 164.500], ["M9", 269.840, 168.500],
  ["M9", 269.840, 206.500], ["M9", 269.840, 210.500], ["M9", 269.840, 214.500], ["M9", 269.840, 218.500],
  ["M9", 269.840, 256.500], ["M9", 269.840, 260.500], ["M9", 269.840, 264.500], ["M9", 269.840, 268.500],
  ["M9", 269.840, 306.500], ["M9", 269.840, 310.500], ["M9", 269.840, 314.500], ["M9", 269.840, 318.500],
  ["M9", 307.640, 6.500], ["M9", 307.640, 10.500], ["M9", 307.640, 14.500], ["M9", 307.640, 18.500],
  ["M9", 307.640, 56.500], ["M9", 307.640, 60.500], ["M9", 307.640, 64.500], ["M9", 307.640, 68.500],
  ["M9", 307.640, 106.500], ["M9", 307.640, 110.500], ["M9", 307.640, 114.500], ["M9", 307.640, 118.500],
  ["M9", 307.640, 156.500], ["M9", 307.640, 160.500], ["M9", 307.640, 164.500], ["M9", 307.640, 168.500],
  ["M9", 307.640, 206.500], ["M9", 307.640, 210.500], ["M9", 307.640, 214.500], ["M9", 307.640, 218.500],
  ["M9", 307.640, 256.500], ["M9", 307.640, 260.500], ["M9", 307.640, 264.500], ["M9", 307.640, 268.500],
  ["M9", 307.640, 306.500], ["M9", 307.640, 310.500], ["M9", 307.640, 314.500], ["M9", 307.640, 318.500],
  ["M9", 313.040, 6.500], ["M9", 313.040, 10.500], ["M9", 313.040, 14.500], ["M9", 313.040, 18.500],
  ["M9", 313.040, 56.500], ["M9", 313.040, 60.500], ["M9", 313.040, 64.500], ["M9", 313.040, 68.500],
  ["M9", 313.040, 106.500], ["M9", 313.040, 110.500], ["M9", 313.040, 114.500], ["M9", 313.040, 118.500],
  ["M9", 313.040, 156.500], ["M9", 313.040, 160.500], ["M9", 313.040, 164.500], ["M9", 313.040, 168.500],
  ["M9", 313.040, 206.500], ["M9", 313.040, 210.500], ["M9", 313.040, 214.500], ["M9", 313.040, 218.500],
  ["M9", 313.040, 256.500], ["M9", 313.040, 260.500], ["M9", 313.040, 264.500], ["M9", 313.040, 268.500],
  ["M9", 313.040, 306.500], ["M9", 313.040, 310.500], ["M9", 313.040, 314.500], ["M9", 313.040, 318.500],
  ["M9", 318.440, 6.500], ["M9", 318.440, 10.500], ["M9", 318.440, 14.500], ["M9", 318.440, 18.500],
  ["M9", 318.440, 56.500], ["M9", 318.440, 60.500], ["M9", 318.440, 64.500], ["M9", 318.440, 68.500],
  ["M9", 318.440, 106.500], ["M9", 318.440, 110.500], ["M9", 318.440, 114.500], ["M9", 318.440, 118.500],
  ["M9", 318.440, 156.500], ["M9", 318.440, 160.500], ["M9", 318.440, 164.500], ["M9", 318.440, 168.500],
  ["M9", 318.440, 206.500], ["M9", 318.440, 210.500], ["M9", 318.440, 214.500], ["M9", 318.440, 218.500],
  ["M9", 318.440, 256.500], ["M9", 318.440, 260.500], ["M9", 318.440, 264.500], ["M9", 318.440, 268.500],
  ["M9", 318.440, 306.500], ["M9", 318.440, 310.500], ["M9", 318.440, 314.500], ["M9", 318.440, 318.500],
  ["M9", 356.240, 6.500], ["M9", 356.240, 10.500], ["M9", 356.240, 14.500], ["M9", 356.240, 18.500],
  ["M9", 356.240, 56.500], ["M9", 356.240, 60.500], ["M9", 356.240, 64.500], ["M9", 356.240, 68.500],
  ["M9", 356.240, 106.500], ["M9", 356.240, 110.500], ["M9", 356.240, 114.500], ["M9", 356.240, 118.500],
  ["M9", 356.240, 156.500], ["M9", 356.240, 160.500], ["M9", 356.240, 164.500], ["M9", 356.240, 168.500],
  ["M9", 356.240, 206.500], ["M9", 356.240, 210.500], ["M9", 356.240, 214.500], ["M9", 356.240, 218.500],
  ["M9", 356.240, 256.500], ["M9", 356.240, 260.500], ["M9", 356.240, 264.500], ["M9", 356.240, 268.500],
  ["M9", 356.240, 306.500], ["M9", 356.240, 310.500], ["M9", 356.240, 314.500], ["M9", 356.240, 318.500],
  ["M9", 361.640, 6.500], ["M9", 361.640, 10.500], ["M9", 361.640, 14.500], ["M9", 361.640, 18.500],
  ["M9", 361.640, 56.500], ["M9", 361.640, 60.500], ["M9", 361.640, 64.500], ["M9", 361.640, 68.500],
  ["M9", 361.640, 106.500], ["M9", 361.640, 110.500], ["M9", 361.640, 114.500], ["M9", 361.640, 118.500],
  ["M9", 361.640, 156.500], ["M9", 361.640, 160.500], ["M9", 361.640, 164.500], ["M9", 361.640, 168.500],
  ["M9", 361.640, 206.500], ["M9", 361.640, 210.500], ["M9", 361.640, 214.500], ["M9", 361.640, 218.500],
  ["M9", 361.640, 256.500], ["M9", 361.640, 260.500], ["M9", 361.640, 264.500], ["M9", 361.640, 268.500],
  ["M9", 361.640, 306.500], ["M9", 361.640, 310.500], ["M9", 361.640, 314.500], ["M9", 361.640, 318.500],
  ["M9", 367.040, 6.500], ["M9", 367.040, 10.500], ["M9", 367.040, 14.500], ["M9", 367.040, 18.500],
  ["M9", 367.040, 56.500], ["M9", 367.040, 60.500], ["M9", 367.040, 64.500], ["M9", 367.040, 68.500],
  ["M9", 367.040, 106.500], ["M9", 367.040, 110.500], ["M9", 367.040, 114.500], ["M9", 367.040, 118.500],
  ["M9", 367.040, 156.500], ["M9", 367.040, 160.500], ["M9", 367.040, 164.500], ["M9", 367.040, 168.500],
  ["M9", 367.040, 206.500], ["M9", 367.040, 210.500], ["M9", 367.040, 214.500], ["M9", 367.040, 218.500],
  ["M9", 367.040, 256.500], ["M9", 367.040, 260.500], ["M9", 367.040, 264.500], ["M9", 367.040, 268.500],
  ["M9", 367.040, 306.500], ["M9", 367.040, 310.500], ["M9", 367.040, 314.500], ["M9", 367.040, 318.500],
  ["M9", 404.840, 6.500], ["M9", 404.840, 10.500], ["M9", 404.840, 14.500], ["M9", 404.840, 18.500],
  ["M9", 404.840, 56.500], ["M9", 404.840, 60.500], ["M9", 404.840, 64.500], ["M9", 404.840, 68.500],
  ["M9", 404.840, 106.500], ["M9", 404.840, 110.500], ["M9", 404.840, 114.500], ["M9", 404.840, 118.500],
  ["M9", 410.240, 6.500], ["M9", 410.240, 10.500], ["M9", 410.240, 14.500], ["M9", 410.240, 18.500],
  ["M9", 410.240, 56.500], ["M9", 410.240, 60.500], ["M9", 410.240, 64.500], ["M9", 410.240, 68.500],
  ["M9", 410.240, 106.500], ["M9", 410.240, 110.500], ["M9", 410.240, 114.500], ["M9", 410.240, 118.500],
  ["M9", 415.640, 6.500], ["M9", 415.640, 10.500], ["M9", 415.640, 14.500], ["M9", 415.640, 18.500],
  ["M9", 415.640, 56.500], ["M9", 415.640, 60.500], ["M9", 415.640, 64.500], ["M9", 415.640, 68.500],
  ["M9", 415.640, 106.500], ["M9", 415.640, 110.500], ["M9", 415.640, 114.500], ["M9", 415.640, 118.500],
  ["M9", 458.840, 6.500], ["M9", 458.840, 10.500], ["M9", 458.840, 14.500], ["M9", 458.840, 18.500],
  ["M9", 458.840, 56.500], ["M9", 458.840, 60.500], ["M9", 458.840, 64.500], ["M9", 458.840, 68.500],
  ["M9", 458.840, 106.500], ["M9", 458.840, 110.500], ["M9", 458.840, 114.500], ["M9", 458.840, 118.500],
  ["M9", 464.240, 6.500], ["M9", 464.240, 10.500], ["M9", 464.240, 14.500], ["M9", 464.240, 18.500],
  ["M9", 464.240, 56.500], ["M9", 464.240, 60.500], ["M9", 464.240, 64.500], ["M9", 464.240, 68.500],
  ["M9", 464.240, 106.500], ["M9", 464.240, 110.500], ["M9", 464.240, 114.500], ["M9", 464.240, 118.500],
  ["M9", 469.640, 6.500], ["M9", 469.640, 10.500], ["M9", 469.640, 14.500], ["M9", 469.640, 18.500],
  ["M9", 469.640, 56.500], ["M9", 469.640, 60.500], ["M9", 469.640, 64.500], ["M9", 469.640, 68.500],
  ["M9", 469.640, 106.500], ["M9", 469.640, 110.500], ["M9", 469.640, 114.500], ["M9", 469.640, 118.500],
  ["M9", 507.440, 6.500], ["M9", 507.440, 10.500], ["M9", 507.440, 14.500], ["M9", 507.440, 18.500],
  ["M9", 507.440, 56.500], ["M9", 507.440, 60.500], ["M9", 507.440, 64.500], ["M9", 507.440, 68.500],
  ["M9", 507.440, 106.500], ["M9", 507.440, 110.500], ["M9", 507.440, 114.500], ["M9", 507.440, 118.500],
  ["M9", 512.840, 6.500], ["M9", 512.840, 10.500], ["M9", 512.840, 14.500], ["M9", 512.840, 18.500],
  ["M9", 512.840, 56.500], ["M9", 512.840, 60.500], ["M9", 512.840, 64.500], ["M9", 512.840, 68.500],
  ["M9", 512.840, 106.500], ["M9", 512.840, 110.500], ["M9", 512.840, 114.500], ["M9", 512.840, 118.500],
  ["M9", 518.240, 6.500], ["M9", 518.240, 10.500], ["M9", 518.240, 14.500], ["M9", 518.240, 18.500],
  ["M9", 518.240, 56.500], ["M9", 518.240, 60.500], ["M9", 518.240, 64.500], ["M9", 518.240, 68.500],
  ["M9", 518.240, 106.500], ["M9", 518.240, 110.500], ["M9", 518.240, 114.500], ["M9", 518.240, 118.500],
  ["M9", 556.040, 6.500], ["M9", 556.040, 10.500], ["M9", 556.040, 14.500], ["M9", 556.040, 18.500],
  ["M9", 556.040, 56.500], ["M9", 556.040, 60.500], ["M9", 556.040, 64.500], ["M9", 556.040, 68.500],
  ["M9", 556.040, 106.500], ["M9", 556.040, 110.500], ["M9", 556.040, 114.500], ["M9", 556.040, 118.500],
  ["M9", 561.440, 6.500], ["M9", 561.440, 10.500], ["M9", 561.440, 14.500], ["M9", 561.440, 18.500],
  ["M9", 561.440, 56.500], ["M9", 561.440, 60.500], ["M9", 561.440, 64.500], ["M9", 561.440, 68.500],
  ["M9", 561.440, 106.500], ["M9", 561.440, 110.500], ["M9", 561.440, 114.500], ["M9", 561.440, 118.500],
  ["M9", 566.840, 6.500], ["M9", 566.840, 10.500], ["M9", 566.840, 14.500], ["M9", 566.840, 18.500],
  ["M9", 566.840, 56.500], ["M9", 566.840, 60.500], ["M9", 566.840, 64.500], ["M9", 566.840, 68.500],
  ["M9", 566.840, 106.500], ["M9", 566.840, 110.500], ["M9", 566.840, 114.500], ["M9", 566.840, 118.500],
  ["M9", 604.640, 6.500], ["M9", 604.640, 10.500], ["M9", 604.640, 14.500], ["M9", 604.640, 18.500],
  ["M9", 604.640, 56.500], ["M9", 604.640, 60.500], ["M9", 604.640, 64.500], ["M9", 604.640, 68.500],
  ["M9", 604.640, 106.500], ["M9", 604.640, 110.500], ["M9", 604.640, 114.500], ["M9", 604.640, 118.500],
  ["M9", 610.040, 6.500], ["M9", 610.040, 10.500], ["M9", 610.040, 14.500], ["M9", 610.040, 18.500],
  ["M9", 610.040, 56.500], ["M9", 610.040, 60.500], ["M9", 610.040, 64.500], ["M9", 610.040, 68.500],
  ["M9", 610.040, 106.500], ["M9", 610.040, 110.500], ["M9", 610.040, 114.500], ["M9", 610.040, 118.500],
  ["M9", 615.440, 6.500], ["M9", 615.440, 10.500], ["M9", 615.440, 14.500], ["M9", 615.440, 18.500],
  ["M9", 615.440, 56.500], ["M9", 615.440, 60.500], ["M9", 615.440, 64.500], ["M9", 615.440, 68.500],
  ["M9", 615.440, 106.500], ["M9", 615.440, 110.500], ["M9", 615.440, 114.500], ["M9", 615.440, 118.500],
]
sources.VSS = [
  ["M9", 29.540, 31.500], ["M9", 29.540, 35.500], ["M9", 29.540, 39.500], ["M9", 29.540, 43.500],
  ["M9", 29.540, 81.500], ["M9", 29.540, 85.500], ["M9", 29.540, 89.500], ["M9", 29.540, 93.500],
  ["M9", 29.540, 131.500], ["M9", 29.540, 135.500], ["M9", 29.540, 139.500], ["M9", 29.540, 143.500],
  ["M9", 29.540, 181.500], ["M9", 29.540, 185.500], ["M9", 29.540, 189.500], ["M9", 29.540, 193.500],
  ["M9", 29.540, 231.500], ["M9", 29.540, 235.500], ["M9", 29.540, 239.500], ["M9", 29.540, 243.500],
  ["M9", 29.540, 281.500], ["M9", 29.540, 285.500], ["M9", 29.540, 289.500], ["M9", 29.540, 293.500],
  ["M9", 34.940, 31.500], ["M9", 34.940, 35.500], ["M9", 34.940, 39.500], ["M9", 34.940, 43.500],
  ["M9", 34.940, 81.500], ["M9", 34.940, 85.500], ["M9", 34.940, 89.500], ["M9", 34.940, 93.500],
  ["M9", 34.940, 131.500], ["M9", 34.940, 135.500], ["M9", 34.940, 139.500], ["M9", 34.940, 143.500],
  ["M9", 34.940, 181.500], ["M9", 34.940, 185.500], ["M9", 34.940, 189.500], ["M9", 34.940, 193.500],
  ["M9", 34.940, 231.500], ["M9", 34.940, 235.500], ["M9", 34.940, 239.500], ["M9", 34.940, 243.500],
  ["M9", 34.940, 281.500], ["M9", 34.940, 285.500], ["M9", 34.940, 289.500], ["M9", 34.940, 293.500],
  ["M9", 40.340, 31.500], ["M9", 40.340, 35.500], ["M9", 40.340, 39.500], ["M9", 40.340, 43.500],
  ["M9", 40.340, 81.500], ["M9", 40.340, 85.500], ["M9", 40.340, 89.500], ["M9", 40.340, 93.500],
  ["M9", 40.340, 131.500], ["M9", 40.340, 135.500], ["M9", 40.340, 139.500], ["M9", 40.340, 143.500],
  ["M9", 40.340, 181.500], ["M9", 40.340, 185.500], ["M9", 40.340, 189.500], ["M9", 40.340, 193.500],
  ["M9", 40.340, 231.500], ["M9", 40.340, 235.500], ["M9", 40.340, 239.500], ["M9", 40.340, 243.500],
  ["M9", 40.340, 281.500], ["M9", 40.340, 285.500], ["M9", 40.340, 289.500], ["M9", 40.340, 293.500],
  ["M9", 83.540, 31.500], ["M9", 83.540, 35.500], ["M9", 83.540, 39.500], ["M9", 83.540, 43.500],
  ["M9", 83.540, 81.500], ["M9", 83.540, 85.500], ["M9", 83.540, 89.500], ["M9", 83.540, 93.500],
  ["M9", 83.540, 131.500], ["M9", 83.540, 135.500], ["M9", 83.540, 139.500], ["M9", 83.540, 143.500],
  ["M9", 83.540, 181.500], ["M9", 83.540, 185.500], ["M9", 83.540, 189.500], ["M9", 83.540, 193.500],
  ["M9", 83.540, 231.500], ["M9", 83.540, 235.500], ["M9", 83.540, 239.500], ["M9", 83.540, 243.500],
  ["M9", 83.540, 281.500], ["M9", 83.540, 285.500], ["M9", 83.540, 289.500], ["M9", 83.540, 293.500],
  ["M9", 88.940, 31.500], ["M9", 88.940, 35.500], ["M9", 88.940, 39.500], ["M9", 88.940, 43.500],
  ["M9", 88.940, 81.500], ["M9", 88.940, 85.500], ["M9", 88.940, 89.500], ["M9", 88.940, 93.500],
  ["M9", 88.940, 131.500], ["M9", 88.940, 135.500], ["M9", 88.940, 139.500], ["M9", 88.940, 143.500],
  ["M9", 88.940, 181.500], ["M9", 88.940, 185.500], ["M9", 88.940, 189.500], ["M9", 88.940, 193.500],
  ["M9", 88.940, 231.500], ["M9", 88.940, 235.500], ["M9", 88.940, 239.500], ["M9", 88.940, 243.500],
  ["M9", 88.940, 281.500], ["M9", 88.940, 285.500], ["M9", 88.940, 289.500], ["M9", 88.940, 293.500],
  ["M9", 94.340, 31.500], ["M9", 94.340, 35.500], ["M9", 94.340, 39.500], ["M9", 94.340, 43.500],
  ["M9", 94.340, 81.500], ["M9", 94.340, 85.500], ["M9", 94.340, 89.500], ["M9", 94.340, 93.500],
  ["M9", 94.340, 131.500], ["M9", 94.340, 135.500], ["M9", 94.340, 139.500], ["M9", 94.340, 143.500],
  ["M9", 94.340, 181.500], ["M9", 94.340, 185.500], ["M9", 94.340, 189.500], ["M9", 94.340, 193.500],
  ["M9", 94.340, 231.500], ["M9", 94.340, 235.500], ["M9", 94.340, 239.500], ["M9", 94.340, 243.500],
  ["M9", 94.340, 281.500], ["M9", 94.340, 285.500], ["M9", 94.340, 289.500], ["M9", 94.340, 293.500],
  ["M9", 132.140, 31.500], ["M9", 132.140, 35.500], ["M9", 132.140, 39.500], ["M9", 132.140, 43.500],
  ["M9", 132.140, 81.500], ["M9", 132.140, 85.500], ["M9", 132.140, 89.500], ["M9", 132.140, 93.500],
  ["M9", 132.140, 131.500], ["M9", 132.140, 135.500], ["M9", 132.140, 139.500], ["M9", 132.140, 143.500],
  ["M9", 132.140, 181.500], ["M9", 132.140, 185.500], ["M9", 132.140, 189.500], ["M9", 132.140, 193.500],
  ["M9", 132.140, 231.500], ["M9", 132.140, 235.500], ["M9", 132.140, 239.500], ["M9", 132.140, 243.500],
  ["M9", 132.140, 281.500], ["M9", 132.140, 285.500], ["M9", 132.140, 289.500], ["M9", 132.140, 293.500],
  ["M9", 137.540, 31.500], ["M9", 137.540, 35.500], ["M9", 137.540, 39.500], ["M9", 137.540, 43.500],
  ["M9", 137.540, 81.500], ["M9", 137.540, 85.500], ["M9", 137.540, 89.500], ["M9", 137.540, 93.500],
  ["M9", 137.540, 131.500], ["M9", 137.540, 135.500], ["M9", 137.540, 139.500], ["M9", 137.540, 143.500],
  ["M9", 137.540, 181.500], ["M9", 137.540, 185.500], ["M9", 137.540, 189.500], ["M9", 137.540, 193.500],
  ["M9", 137.540, 231.500], ["M9", 137.540, 235.500], ["M9", 137.540, 239.500], ["M9", 137.540, 243.500],
  ["M9", 137.540, 281.500], ["M9", 137.540, 285.500], ["M9", 137.540, 289.500], ["M9", 137.540, 293.500],
  ["M9", 142.940, 31.500], ["M9", 142.940, 35.500], ["M9", 142.940, 39.500], ["M9", 142.940, 43.500],
  ["M9", 142.940, 81.500], ["M9", 142.940, 85.500], ["M9", 142.940, 89.500], ["M9", 142.940, 93.500],
  ["M9", 142.940, 131.500], ["M9", 142.940, 135.500], ["M9", 142.940, 139.500], ["M9", 142.940, 143.500],
  ["M9", 142.940, 181.500], ["M9", 142.940, 185.500], ["M9", 142.940, 189.500], ["M9", 142.940, 193.500],
  ["M9", 142.940, 231.500], ["M9", 142.940, 235.500], ["M9", 142.940, 239.500], ["M9", 142.940, 243.500],
  ["M9", 142.940, 281.500], ["M9", 142.940, 285.500], ["M9", 142.940, 289.500], ["M9", 142.940, 293.500],
  ["M9", 180.740, 31.500], ["M9", 180.740, 35.500], ["M9", 180.740, 39.500], ["M9", 180.740, 43.500],
  ["M9", 180.740, 81.500], ["M9", 180.740, 85.500], ["M9", 180.740, 89.500], ["M9", 180.740, 93.500],
  ["M9", 180.740, 131.500], ["M9", 180.740, 135.500], ["M9", 180.740, 139.500], ["M9", 180.740, 143.500],
  ["M9", 180.740, 181.500], ["M9", 180.740, 185.500], ["M9", 180.740, 189.500], ["M9", 180.740, 193.500],
  ["M9", 180.740, 231.500], ["M9", 180.740, 235.500], ["M9", 180.740, 239.500], ["M9", 180.740, 243.500],
  ["M9", 180.740, 281.500], ["M9", 180.740, 285.500], ["M9", 180.740, 289.500], ["M9", 180.740, 293.500],
  ["M9", 186.140, 31.500], ["M9", 186.140, 35.500], ["M9", 186.140, 39.500], ["M9", 186.140, 43.500],
  ["M9", 186.140, 81.500], ["M9", 186.140, 85.500], ["M9", 186.140, 89.500], ["M9", 186.140, 93.500],
  ["M9", 186.140, 131.500], ["M9", 186.140, 135.500], ["M9", 186.140, 139.500], ["M9", 186.140, 143.500],
  ["M9", 186.140, 181.500], ["M9", 186.140, 185.500], ["M9", 186.140, 189.500], ["M9", 186.140, 193.500],
  ["M9", 186.140, 231.500], ["M9", 186.140, 235.500], ["M9", 186.140, 239.500], ["M9", 186.140, 243.500],
  ["M9", 186.140, 281.500], ["M9", 186.140, 285.500], ["M9", 186.140, 289.500], ["M9", 186.140, 293.500],
  ["M9", 191.540, 31.500], ["M9", 191.540, 35.500], ["M9", 191.540, 39.500], ["M9", 191.540, 43.500],
  ["M9", 191.540, 81.500], ["M9", 191.540, 85.500], ["M9", 191.540, 89.500], ["M9", 191.540, 93.500],
  ["M9", 191.540, 131.500], ["M9", 191.540, 135.500], ["M9", 191.540, 139.500], ["M9", 191.540, 143.500],
  ["M9", 191.540, 181.500], ["M9", 191.540, 185.500], ["M9", 191.540, 189.500], ["M9", 191.540, 193.500],
  ["M9", 191.540, 231.500], ["M9", 191.540, 235.500], ["M9", 191.540, 239.500], ["M9", 191.540, 243.500],
  ["M9", 191.540, 281.500], ["M9", 191.540, 285.500], ["M9", 191.540, 289.500], ["M9", 191.540, 293.500],
  ["M9", 234.740, 31.500], ["M9", 234.740, 35.500], ["M9", 234.740, 39.500], ["M9", 234.740, 43.500],
  ["M9", 234.740, 81.500], ["M9", 234.740, 85.500], ["M9", 234.740, 89.500], ["M9", 234.740, 93.500],
  ["M9", 234.740, 131.500], ["M9", 234.740, 135.500], ["M9", 234.740, 139.500], ["M9", 234.740, 143.500],
  ["M9", 234.740, 181.500], ["M9", 234.740, 185.500], ["M9", 234.740, 189.500], ["M9", 234.740, 193.500],
  ["M9", 234.740, 231.500], ["M9", 234.740, 235.500], ["M9", 234.740, 239.500], ["M9", 234.740, 243.500],
  ["M9", 234.740, 281.500], ["M9", 234.740, 285.500], ["M9", 234.740, 289.500], ["M9", 234.740, 293.500],
  ["M9", 240.140, 31.500], ["M9", 240.140, 35.500], ["M9", 240.140, 39.500], ["M9", 240.140, 43.500],
  ["M9", 240.140, 81.500], ["M9", 240.140, 85.500], ["M9", 240.140, 89.500], ["M9", 240.140, 93.500],
  ["M9", 240.140, 131.500], ["M9", 240.140, 135.500], ["M9", 240.140, 139.500], ["M9", 240.140, 143.500],
  ["M9", 240.140, 181.500], ["M9", 240.140, 185.500], ["M9", 240.140, 189.500], ["M9", 240.140, 193.500],
  ["M9", 240.140, 231.500], ["M9", 240.140, 235.500], ["M9", 240.140, 239.500], ["M9", 240.140, 243.500],
  ["M9", 240.140, 281.500], ["M9", 240.140, 285.500], ["M9", 240.140, 289.500], ["M9", 240.140, 293.500],
  ["M9", 283.340, 31.500], ["M9", 283.340, 35.500], ["M9", 283.340, 39.500], ["M9", 283.340, 43.500],
  ["M9", 283.340, 81.500], ["M9", 283.340, 85.500], ["M9", 283.340, 89.500], ["M9", 283.340, 93.500],
  ["M9", 283.340, 131.500], ["M9", 283.340, 135.500], ["M9", 283.340, 139.500], ["M9", 283.340, 143.500],
  ["M9", 283.340, 181.500], ["M9", 283.340, 185.500], ["M9", 283.340, 189.500], ["M9", 283.340, 193.500],
  ["M9", 283.340, 231.500], ["M9", 283.340, 235.500], ["M9", 283.340, 239.500], ["M9", 283.340, 243.500],
  ["M9", 283.340, 281.500], ["M9", 283.340, 285.500], ["M9", 283.340, 289.500], ["M9", 283.340, 293.500],
  ["M9", 288.740, 31.500], ["M9", 288.740, 35.500], ["M9", 288.740, 39.500], ["M9", 288.740, 43.500],
  ["M9", 288.740, 81.500], ["M9", 288.740, 85.500], ["M9", 288.740, 89.500], ["M9", 288.740, 93.500],
  ["M9", 288.740, 131.500], ["M9", 288.740, 135.500], ["M9", 288.740, 139.500], ["M9", 288.740, 143.500],
  ["M9", 288.740, 181.500], ["M9", 288.740, 185.500], ["M9", 288.740, 189.500], ["M9", 288.740, 193.500],
  ["M9", 288.740, 231.500], ["M9", 288.740, 235.500], ["M9", 288.740, 239.500], ["M9", 288.740, 243.500],
  ["M9", 288.740, 281.500], ["M9", 288.740, 285.500], ["M9", 288.740, 289.500], ["M9", 288.740, 293.500],
  ["M9", 294.140, 31.500], ["M9", 294.140, 35.500], ["M9", 294.140, 39.500], ["M9", 294.140, 43.500],
  ["M9", 294.140, 81.500], ["M9", 294.140, 85.500], ["M9", 294.140, 89.500], ["M9", 294.140, 93.500],
  ["M9", 294.140, 131.500], ["M9", 294.140, 135.500], ["M9", 294.140, 139.500], ["M9", 294.140, 143.500],
  ["M9", 294.140, 181.500], ["M9", 294.140, 185.500], ["M9", 294.140, 189.500], ["M9", 294.140, 193.500],
  ["M9", 294.140, 231.500], ["M9", 294.140, 235.500], ["M9", 294.140, 239.500], ["M9", 294.140, 243.500],
  ["M9", 294.140, 281.500], ["M9", 294.140, 285.500], ["M9", 294.140, 289.500], ["M9", 294.140, 293.500],
  ["M9", 331.940, 31.500], ["M9", 331.940, 35.500], ["M9", 331.940, 39.500], ["M9", 331.940, 43.500],
  ["M9", 331.940, 81.500], ["M9", 331.940, 85.500], ["M9", 331.940, 89.500], ["M9", 331.940, 93.500],
  ["M9", 331.940, 131.500], ["M9", 331.940, 135.500], ["M9", 331.940, 139.500], ["M9", 331.940, 143.500],
  ["M9", 331.940, 181.500], ["M9", 331.940, 185.500], ["M9", 331.940, 189.500], ["M9", 331.940, 193.500],
  ["M9", 331.940, 231.500], ["M9", 331.940, 235.500], ["M9", 331.940, 239.500], ["M9", 331.940, 243.500],
  ["M9", 331.940, 281.500], ["M9", 331.940, 285.500], ["M9", 331.940, 289.500], ["M9", 331.940, 293.500],
  ["M9", 337.340, 31.500], ["M9", 337.340, 35.500], ["M9", 337.340, 39.500], ["M9", 337.340, 43.500],
  ["M9", 337.340, 81.500], ["M9", 337.340, 85.500], ["M9", 337.340, 89.500], ["M9", 337.340, 93.500],
  ["M9", 337.340, 131.500], ["M9", 337.340, 135.500], ["M9", 337.340, 139.500], ["M9", 337.340, 143.500],
  ["M9", 337.340, 181.500], ["M9", 337.340, 185.500], ["M9", 337.340, 189.500], ["M9", 337.340, 193.500],
  ["M9", 337.340, 231.500], ["M9", 337.340, 235.500], ["M9", 337.340, 239.500], ["M9", 337.340, 243.500],
  ["M9", 337.340, 281.500], ["M9", 337.340, 285.500], ["M9", 337.340, 289.500], ["M9", 337.340, 293.500],
  ["M9", 342.740, 31.500], ["M9", 342.740, 35.500], ["M9", 342.740, 39.500], ["M9", 342.740, 43.500],
  ["M9", 342.740, 81.500], ["M9", 342.740, 85.500], ["M9", 342.740, 89.500], ["M9", 342.740, 93.500],
  ["M9", 342.740, 131.500], ["M9", 342.740, 135.500], ["M9", 342.740, 139.500], ["M9", 342.740, 143.500],
  ["M9", 342.740, 181.500], ["M9", 342.740, 185.500], ["M9", 342.740, 189.500], ["M9", 342.740, 193.500],
  ["M9", 342.740, 231.500], ["M9", 342.740, 235.500], ["M9", 342.740, 239.500], ["M9", 342.740, 243.500],
  ["M9", 342.740, 281.500], ["M9", 342.740, 285.500], ["M9", 342.740, 289.500], ["M9", 342.740, 293.500],
  ["M9", 380.540, 31.500], ["M9", 380.540, 35.500], ["M9", 380.540, 39.500], ["M9", 380.540, 43.500],
  ["M9", 380.540, 81.500], ["M9", 380.540, 85.500], ["M9", 380.540, 89.500], ["M9", 380.540, 93.500],
  ["M9", 380.540, 131.500], ["M9", 380.540, 135.500], ["M9", 380.540, 139.500], ["M9", 380.540, 143.500],
  ["M9", 385.940, 31.500], ["M9", 385.940, 35.500], ["M9", 385.940, 39.500], ["M9", 385.940, 43.500],
  ["M9", 385.940, 81.500], ["M9", 385.940, 85.500], ["M9", 385.940, 89.500], ["M9", 385.940, 93.500],
  ["M9", 385.940, 131.500], ["M9", 385.940, 135.500], ["M9", 385.940, 139.500], ["M9", 385.940, 143.500],
  ["M9", 391.340, 31.500], ["M9", 391.340, 35.500], ["M9", 391.340, 39.500], ["M9", 391.340, 43.500],
  ["M9", 391.340, 81.500], ["M9", 391.340, 85.500], ["M9", 391.340, 89.500], ["M9", 391.340, 93.500],
  ["M9", 391.340, 131.500], ["M9", 391.340, 135.500], ["M9", 391.340, 139.500], ["M9", 391.340, 143.500],
  ["M9", 434.540, 31.500], ["M9", 434.540, 35.500], ["M9", 434.540, 39.500], ["M9", 434.540, 43.500],
  ["M9", 434.540, 81.500], ["M9", 434.540, 85.500], ["M9", 434.540, 89.500], ["M9", 434.540, 93.500],
  ["M9", 434.540, 131.500], ["M9", 434.540, 135.500], ["M9", 434.540, 139.500], ["M9", 434.540, 143.500],
  ["M9", 439.940, 31.500], ["M9", 439.940, 35.500], ["M9", 439.940, 39.500], ["M9", 439.940, 43.500],
  ["M9", 439.940, 81.500], ["M9", 439.940, 85.500], ["M9", 439.940, 89.500], ["M9", 439.940, 93.500],
  ["M9", 439.940, 131.500], ["M9", 439.940, 135.500], ["M9", 439.940, 139.500], ["M9", 439.940, 143.500],
  ["M9", 445.340, 31.500], ["M9", 445.340, 35.500], ["M9", 445.340, 39.500], ["M9", 445.340, 43.500],
  ["M9", 445.340, 81.500], ["M9", 445.340, 85.500], ["M9", 445.340, 89.500], ["M9", 445.340, 93.500],
  ["M9", 445.340, 131.500], ["M9", 445.340, 135.500], ["M9", 445.340, 139.500], ["M9", 445.340, 143.500],
  ["M9", 483.140, 31.500], ["M9", 483.140, 35.500], ["M9", 483.140, 39.500], ["M9", 483.140, 43.500],
  ["M9", 483.140, 81.500], ["M9", 483.140, 85.500], ["M9", 483.140, 89.500], ["M9", 483.140, 93.500],
  ["M9", 483.140, 131.500], ["M9", 483.140, 135.500], ["M9", 483.140, 139.500], ["M9", 483.140, 143.500],
  ["M9", 488.540, 31.500], ["M9", 488.540, 35.500], ["M9", 488.540, 39.500], ["M9", 488.540, 43.500],
  ["M9", 488.540, 81.500], ["M9", 488.540, 85.500], ["M9", 488.540, 89.500], ["M9", 488.540, 93.500],
  ["M9", 488.540, 131.500], ["M9", 488.540, 135.500], ["M9", 488.540, 139.500], ["M9", 488.540, 143.500],
  ["M9", 493.940, 31.500], ["M9", 493.940, 35.500], ["M9", 493.940, 39.500], ["M9", 493.940, 43.500],
  ["M9", 493.940, 81.500], ["M9", 493.940, 85.500], ["M9", 493.940, 89.500], ["M9", 493.940, 93.500],
  ["M9", 493.940, 131.500], ["M9", 493.940, 135.500], ["M9", 493.940, 139.500], ["M9", 493.940, 143.500],
  ["M9", 531.740, 31.500], ["M9", 531.740, 35.500], ["M9", 531.740, 39.500], ["M9", 531.740, 43.500],
  ["M9", 531.740, 81.500], ["M9", 531.740, 85.500], ["M9", 531.740, 89.500], ["M9", 531.740, 93.500],
  ["M9", 531.740, 131.500], ["M9", 531.740, 135.500], ["M9", 531.740, 139.500], ["M9", 531.740, 143.500],
  ["M9", 537.140, 31.500], ["M9", 537.140, 35.500], ["M9", 537.140, 39.500], ["M9", 537.140, 43.500],
  ["M9", 537.140, 81.500], ["M9", 537.140, 85.500], ["M9", 537.140, 89.500], ["M9", 537.140, 93.500],
  ["M9", 537.140, 131.500], ["M9", 537.140, 135.500], ["M9", 537.140, 139.500], ["M9", 537.140, 143.500],
  ["M9", 542.540, 31.500], ["M9", 542.540, 35.500], ["M9", 542.540, 39.500], ["M9", 542.540, 43.500],
  ["M9", 542.540, 81.500], ["M9", 542.540, 85.500], ["M9", 542.540, 89.500], ["M9", 542.540, 93.500],
  ["M9", 542.540, 131.500], ["M9", 542.540, 135.500], ["M9", 542.540, 139.500], ["M9", 542.540, 143.500],
  ["M9", 580.340, 31.500], ["M9", 580.340, 35.500], ["M9", 580.340, 39.500], ["M9", 580.340, 43.500],
  ["M9", 580.340, 81.500], ["M9", 580.340, 85.500], ["M9", 580.340, 89.500], ["M9", 580.340, 93.500],
  ["M9", 580.340, 131.500], ["M9", 580.340, 135.500], ["M9", 580.340, 139.500], ["M9", 580.340, 143.500],
  ["M9", 585.740, 31.500], ["M9", 585.740, 35.500], ["M9", 585.740, 39.500], ["M9", 585.740, 43.500],
  ["M9", 585.740, 81.500], ["M9", 585.740, 85.500], ["M9", 585.740, 89.500], ["M9", 585.740, 93.500],
  ["M9", 585.740, 131.500], ["M9", 585.740, 135.500], ["M9", 585.740, 139.500], ["M9", 585.740, 143.500],
  ["M9", 591.140, 31.500], ["M9", 591.140, 35.500], ["M9", 591.140, 39.500], ["M9", 591.140, 43.500],
  ["M9", 591.140, 81.500], ["M9", 591.140, 85.500], ["M9", 591.140, 89.500], ["M9", 591.140, 93.500],
  ["M9", 591.140, 131.500], ["M9", 591.140, 135.500], ["M9", 591.140, 139.500], ["M9", 591.140, 143.500],
  ["M9", 634.340, 31.500], ["M9", 634.340, 35.500], ["M9", 634.340, 39.500], ["M9", 634.340, 43.500],
  ["M9", 634.340, 81.500], ["M9", 634.340, 85.500], ["M9", 634.340, 89.500], ["M9", 634.340, 93.500],
  ["M9", 634.340, 131.500], ["M9", 634.340, 135.500], ["M9", 634.340, 139.500], ["M9", 634.340, 143.500],
  ["M9", 639.740, 31.500], ["M9", 639.740, 35.500], ["M9", 639.740, 39.500], ["M9", 639.740, 43.500],
  ["M9", 639.740, 81.500], ["M9", 639.740, 85.500], ["M9", 639.740, 89.500], ["M9", 639.740, 93.500],
  ["M9", 639.740, 131.500], ["M9", 639.740, 135.500], ["M9", 639.740, 139.500], ["M9", 639.740, 143.500],
  ["M9", 645.140, 31.500], ["M9", 645.140, 35.500], ["M9", 645.140, 39.500], ["M9", 645.140, 43.500],
  ["M9", 645.140, 81.500], ["M9", 645.140, 85.500], ["M9", 645.140, 89.500], ["M9", 645.140, 93.500],
  ["M9", 645.140, 131.500], ["M9", 645.140, 135.500], ["M9", 645.140, 139.500], ["M9", 645.140, 143.500],
]

[[macro]]
name = "remora_slice"
lef = "$slice_views/remora_slice.lef"
gds = "$slice_layout"
lib = { slow = "$slice_views/remora_slice_slow.lib", typical = "$slice_views/remora_slice_typical.lib", fast = "$slice_views/remora_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/remora_acc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/remora_acc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched after global placement; the RTL ties scan_out[35:32] low and leaves scan_in[35:32] unread"

[[allow]]
what = "latch"
names = ["scan_lockup_35"]
reason = "lockup latch on clk between the clk and reg_clk flip-flops of chain 35, open while clk is low; scan_en = 0 leaves it without a load in functional operation"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters a two-stage synchronizer in each domain that uses it, for assertion and release (Remora-ACC interface, Resets)"

# register port into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_target.request_out"]
reason = "the registered rp_req, withheld after an acknowledged transfer meets a core reset, enters u_request_sync, a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_target.write_in", "u_reg_target.address_in", "u_reg_target.write_data_in"]
to = ["u_reg_target.access_write", "u_reg_target.access_address", "u_reg_target.access_write_data"]
reason = "the host holds rp_write, rp_addr and rp_wdata while rp_req is high, and the access registers load them only on the start that follows the synchronized request"

# register port back to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_target.core_acknowledge"]
reason = "the acknowledge enters u_acknowledge_sync, a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_target.read_data"]
to = ["u_reg_target.rp_rdata"]
reason = "read_data is loaded on the core edge that raises the acknowledge and then held; rp_rdata takes it only on the first synchronized acknowledge"

# scan ports of the slices' chains
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in[31:0] pass straight to the slices' chain inputs, which reach only SI pins that scan_en = 0 holds off in functional operation"
