# ============================================================================
# titania_acl_bumps_b.toml
# Supply bumps of the top level, revision b
# ============================================================================

# Written by scripts/top_bumps.tcl (make top-bumps REVISION=b) from
# the grid of the 817.92 x 384.12 um outline. Do not edit by hand.

[power]
sources.VDD = [
  ["M9", 23.080, 20.000], ["M9", 15.080, 20.000], ["M9", 63.080, 20.000], ["M9", 55.080, 20.000],
  ["M9", 103.080, 20.000], ["M9", 95.080, 20.000], ["M9", 143.080, 20.000], ["M9", 135.080, 20.000],
  ["M9", 183.080, 20.000], ["M9", 175.080, 20.000], ["M9", 223.080, 20.000], ["M9", 215.080, 20.000],
  ["M9", 263.080, 20.000], ["M9", 255.080, 20.000], ["M9", 303.080, 20.000], ["M9", 295.080, 20.000],
  ["M9", 343.080, 20.000], ["M9", 335.080, 20.000], ["M9", 383.080, 20.000], ["M9", 375.080, 20.000],
  ["M9", 423.080, 20.000], ["M9", 415.080, 20.000], ["M9", 463.080, 20.000], ["M9", 455.080, 20.000],
  ["M9", 503.080, 20.000], ["M9", 495.080, 20.000], ["M9", 543.080, 20.000], ["M9", 535.080, 20.000],
  ["M9", 583.080, 20.000], ["M9", 575.080, 20.000], ["M9", 623.080, 20.000], ["M9", 615.080, 20.000],
  ["M9", 663.080, 20.000], ["M9", 655.080, 20.000], ["M9", 703.080, 20.000], ["M9", 695.080, 20.000],
  ["M9", 743.080, 20.000], ["M9", 735.080, 20.000], ["M9", 783.080, 20.000], ["M9", 775.080, 20.000],
  ["M9", 23.080, 60.000], ["M9", 15.080, 60.000], ["M9", 63.080, 60.000], ["M9", 55.080, 60.000],
  ["M9", 103.080, 60.000], ["M9", 95.080, 60.000], ["M9", 143.080, 60.000], ["M9", 135.080, 60.000],
  ["M9", 183.080, 60.000], ["M9", 175.080, 60.000], ["M9", 223.080, 60.000], ["M9", 215.080, 60.000],
  ["M9", 263.080, 60.000], ["M9", 255.080, 60.000], ["M9", 303.080, 60.000], ["M9", 295.080, 60.000],
  ["M9", 343.080, 60.000], ["M9", 335.080, 60.000], ["M9", 383.080, 60.000], ["M9", 375.080, 60.000],
  ["M9", 423.080, 60.000], ["M9", 415.080, 60.000], ["M9", 463.080, 60.000], ["M9", 455.080, 60.000],
  ["M9", 503.080, 60.000], ["M9", 495.080, 60.000], ["M9", 543.080, 60.000], ["M9", 535.080, 60.000],
  ["M9", 583.080, 60.000], ["M9", 575.080, 60.000], ["M9", 623.080, 60.000], ["M9", 615.080, 60.000],
  ["M9", 663.080, 60.000], ["M9", 655.080, 60.000], ["M9", 703.080, 60.000], ["M9", 695.080, 60.000],
  ["M9", 743.080, 60.000], ["M9", 735.080, 60.000], ["M9", 783.080, 60.000], ["M9", 775.080, 60.000],
  ["M9", 23.080, 100.000], ["M9", 15.080, 100.000], ["M9", 63.080, 100.000], ["M9", 55.080, 100.000],
  ["M9", 103.080, 100.000], ["M9", 95.080, 100.000], ["M9", 143.080, 100.000], ["M9", 135.080, 100.000],
  ["M9", 183.080, 100.000], ["M9", 175.080, 100.000], ["M9", 223.080, 100.000], ["M9", 215.080, 100.000],
  ["M9", 263.080, 100.000], ["M9", 255.080, 100.000], ["M9", 303.080, 100.000], ["M9", 295.080, 100.000],
  ["M9", 343.080, 100.000], ["M9", 335.080, 100.000], ["M9", 383.080, 100.000], ["M9", 375.080, 100.000],
  ["M9", 423.080, 100.000], ["M9", 415.080, 100.000], ["M9", 463.080, 100.000], ["M9", 455.080, 100.000],
  ["M9", 503.080, 100.000], ["M9", 495.080, 100.000], ["M9", 543.080, 100.000], ["M9", 535.080, 100.000],
  ["M9", 583.080, 100.000], ["M9", 575.080, 100.000], ["M9", 623.080, 100.000], ["M9", 615.080, 100.000],
  ["M9", 663.080, 100.000], ["M9", 655.080, 100.000], ["M9", 703.080, 100.000], ["M9", 695.080, 100.000],
  ["M9", 743.080, 100.000], ["M9", 735.080, 100.000], ["M9", 783.080, 100.000], ["M9", 775.080, 100.000],
  ["M9", 23.080, 140.000], ["M9", 15.080, 140.000], ["M9", 63.080, 140.000], ["M9", 55.080, 140.000],
  ["M9", 103.080, 140.000], ["M9", 95.080, 140.000], ["M9", 143.080, 140.000], ["M9", 135.080, 140.000],
  ["M9", 183.080, 140.000], ["M9", 175.080, 140.000], ["M9", 223.080, 140.000], ["M9", 215.080, 140.000],
  ["M9", 263.080, 140.000], ["M9", 255.080, 140.000], ["M9", 303.080, 140.000], ["M9", 295.080, 140.000],
  ["M9", 343.080, 140.000], ["M9", 335.080, 140.000], ["M9", 383.080, 140.000], ["M9", 375.080, 140.000],
  ["M9", 423.080, 140.000], ["M9", 415.080, 140.000], ["M9", 463.080, 140.000], ["M9", 455.080, 140.000],
  ["M9", 503.080, 140.000], ["M9", 495.080, 140.000], ["M9", 543.080, 140.000], ["M9", 535.080, 140.000],
  ["M9", 583.080, 140.000], ["M9", 575.080, 140.000], ["M9", 623.080, 140.000], ["M9", 615.080, 140.000],
  ["M9", 663.080, 140.000], ["M9", 655.080, 140.000], ["M9", 703.080, 140.000], ["M9", 695.080, 140.000],
  ["M9", 743.080, 140.000], ["M9", 735.080, 140.000], ["M9", 783.080, 140.000], ["M9", 775.080, 140.000],
  ["M9", 23.080, 180.000], ["M9", 15.080, 180.000], ["M9", 63.080, 180.000], ["M9", 55.080, 180.000],
  ["M9", 103.080, 180.000], ["M9", 95.080, 180.000], ["M9", 143.080, 180.000], ["M9", 135.080, 180.000],
  ["M9", 183.080, 180.000], ["M9", 175.080, 180.000], ["M9", 223.080, 180.000], ["M9", 215.080, 180.000],
  ["M9", 263.080, 180.000], ["M9", 255.080, 180.000], ["M9", 303.080, 180.000], ["M9", 295.080, 180.000],
  ["M9", 343.080, 180.000], ["M9", 335.080, 180.000], ["M9", 383.080, 180.000], ["M9", 375.080, 180.000],
  ["M9", 423.080, 180.000], ["M9", 415.080, 180.000], ["M9", 463.080, 180.000], ["M9", 455.080, 180.000],
  ["M9", 503.080, 180.000], ["M9", 495.080, 180.000], ["M9", 543.080, 180.000], ["M9", 535.080, 180.000],
  ["M9", 583.080, 180.000], ["M9", 575.080, 180.000], ["M9", 623.080, 180.000], ["M9", 615.080, 180.000],
  ["M9", 663.080, 180.000], ["M9", 655.080, 180.000], ["M9", 703.080, 180.000], ["M9", 695.080, 180.000],
  ["M9", 743.080, 180.000], ["M9", 735.080, 180.000], ["M9", 783.080, 180.000], ["M9", 775.080, 180.000],
  ["M9", 23.080, 220.000], ["M9", 15.080, 220.000], ["M9", 63.080, 220.000], ["M9", 55.080, 220.000],
  ["M9", 103.080, 220.000], ["M9", 95.080, 220.000], ["M9", 143.080, 220.000], ["M9", 135.080, 220.000],
  ["M9", 183.080, 220.000], ["M9", 175.080, 220.000], ["M9", 223.080, 220.000], ["M9", 215.080, 220.000],
  ["M9", 263.080, 220.000], ["M9", 255.080, 220.000], ["M9", 303.080, 220.000], ["M9", 295.080, 220.000],
  ["M9", 343.080, 220.000], ["M9", 335.080, 220.000], ["M9", 383.080, 220.000], ["M9", 375.080, 220.000],
  ["M9", 423.080, 220.000], ["M9", 415.080, 220.000], ["M9", 463.080, 220.000], ["M9", 455.080, 220.000],
  ["M9", 503.080, 220.000], ["M9", 495.080, 220.000], ["M9", 543.080, 220.000], ["M9", 535.080, 220.000],
  ["M9", 583.080, 220.000], ["M9", 575.080, 220.000], ["M9", 623.080, 220.000], ["M9", 615.080, 220.000],
  ["M9", 663.080, 220.000], ["M9", 655.080, 220.000], ["M9", 703.080, 220.000], ["M9", 695.080, 220.000],
  ["M9", 743.080, 220.000], ["M9", 735.080, 220.000], ["M9", 783.080, 220.000], ["M9", 775.080, 220.000],
  ["M9", 23.080, 260.000], ["M9", 15.080, 260.000], ["M9", 63.080, 260.000], ["M9", 55.080, 260.000],
  ["M9", 103.080, 260.000], ["M9", 95.080, 260.000], ["M9", 143.080, 260.000], ["M9", 135.080, 260.000],
  ["M9", 183.080, 260.000], ["M9", 175.080, 260.000], ["M9", 223.080, 260.000], ["M9", 215.080, 260.000],
  ["M9", 263.080, 260.000], ["M9", 255.080, 260.000], ["M9", 303.080, 260.000], ["M9", 295.080, 260.000],
  ["M9", 343.080, 260.000], ["M9", 335.080, 260.000], ["M9", 383.080, 260.000], ["M9", 375.080, 260.000],
  ["M9", 423.080, 260.000], ["M9", 415.080, 260.000], ["M9", 463.080, 260.000], ["M9", 455.080, 260.000],
  ["M9", 503.080, 260.000], ["M9", 495.080, 260.000], ["M9", 543.080, 260.000], ["M9", 535.080, 260.000],
  ["M9", 583.080, 260.000], ["M9", 575.080, 260.000], ["M9", 623.080, 260.000], ["M9", 615.080, 260.000],
  ["M9", 663.080, 260.000], ["M9", 655.080, 260.000], ["M9", 703.080, 260.000], ["M9", 695.080, 260.000],
  ["M9", 743.080, 260.000], ["M9", 735.080, 260.000], ["M9", 783.080, 260.000], ["M9", 775.080, 260.000],
  ["M9", 23.080, 300.000], ["M9", 15.080, 300.000], ["M9", 63.080, 300.000], ["M9", 55.080, 300.000],
  ["M9", 103.080, 300.000], ["M9", 95.080, 300.000], ["M9", 143.080, 300.000], ["M9", 135.080, 300.000],
  ["M9", 183.080, 300.000], ["M9", 175.080, 300.000], ["M9", 223.080, 300.000], ["M9", 215.080, 300.000],
  ["M9", 263.080, 300.000], ["M9", 255.080, 300.000], ["M9", 303.080, 300.000], ["M9", 295.080, 300.000],
  ["M9", 343.080, 300.000], ["M9", 335.080, 300.000], ["M9", 383.080, 300.000], ["M9", 375.080, 300.000],
  ["M9", 423.080, 300.000], ["M9", 415.080, 300.000], ["M9", 463.080, 300.000], ["M9", 455.080, 300.000],
  ["M9", 503.080, 300.000], ["M9", 495.080, 300.000], ["M9", 543.080, 300.000], ["M9", 535.080, 300.000],
  ["M9", 583.080, 300.000], ["M9", 575.080, 300.000], ["M9", 623.080, 300.000], ["M9", 615.080, 300.000],
  ["M9", 663.080, 300.000], ["M9", 655.080, 300.000], ["M9", 703.080, 300.000], ["M9", 695.080, 300.000],
  ["M9", 743.080, 300.000], ["M9", 735.080, 300.000], ["M9", 783.080, 300.000], ["M9", 775.080, 300.000],
  ["M9", 23.080, 340.000], ["M9", 15.080, 340.000], ["M9", 63.080, 340.000], ["M9", 55.080, 340.000],
  ["M9", 103.080, 340.000], ["M9", 95.080, 340.000], ["M9", 143.080, 340.000], ["M9", 135.080, 340.000],
  ["M9", 183.080, 340.000], ["M9", 175.080, 340.000], ["M9", 223.080, 340.000], ["M9", 215.080, 340.000],
  ["M9", 263.080, 340.000], ["M9", 255.080, 340.000], ["M9", 303.080, 340.000], ["M9", 295.080, 340.000],
  ["M9", 343.080, 340.000], ["M9", 335.080, 340.000], ["M9", 383.080, 340.000], ["M9", 375.080, 340.000],
  ["M9", 423.080, 340.000], ["M9", 415.080, 340.000], ["M9", 463.080, 340.000], ["M9", 455.080, 340.000],
  ["M9", 503.080, 340.000], ["M9", 495.080, 340.000], ["M9", 543.080, 340.000], ["M9", 535.080, 340.000],
  ["M9", 583.080, 340.000], ["M9", 575.080, 340.000], ["M9", 623.080, 340.000], ["M9", 615.080, 340.000],
  ["M9", 663.080, 340.000], ["M9", 655.080, 340.000], ["M9", 703.080, 340.000], ["M9", 695.080, 340.000],
  ["M9", 743.080, 340.000], ["M9", 735.080, 340.000], ["M9", 783.080, 340.000], ["M9", 775.080, 340.000],
]
sources.VSS = [
  ["M9", 43.080, 40.000], ["M9", 35.080, 40.000], ["M9", 83.080, 40.000], ["M9", 75.080, 40.000],
  ["M9", 123.080, 40.000], ["M9", 115.080, 40.000], ["M9", 163.080, 40.000], ["M9", 155.080, 40.000],
  ["M9", 203.080, 40.000], ["M9", 195.080, 40.000], ["M9", 243.080, 40.000], ["M9", 235.080, 40.000],
  ["M9", 283.080, 40.000], ["M9", 275.080, 40.000], ["M9", 323.080, 40.000], ["M9", 315.080, 40.000],
  ["M9", 363.080, 40.000], ["M9", 355.080, 40.000], ["M9", 403.080, 40.000], ["M9", 395.080, 40.000],
  ["M9", 443.080, 40.000], ["M9", 435.080, 40.000], ["M9", 483.080, 40.000], ["M9", 475.080, 40.000],
  ["M9", 523.080, 40.000], ["M9", 515.080, 40.000], ["M9", 563.080, 40.000], ["M9", 555.080, 40.000],
  ["M9", 603.080, 40.000], ["M9", 595.080, 40.000], ["M9", 643.080, 40.000], ["M9", 635.080, 40.000],
  ["M9", 683.080, 40.000], ["M9", 675.080, 40.000], ["M9", 723.080, 40.000], ["M9", 715.080, 40.000],
  ["M9", 763.080, 40.000], ["M9", 755.080, 40.000], ["M9", 803.080, 40.000], ["M9", 795.080, 40.000],
  ["M9", 43.080, 80.000], ["M9", 35.080, 80.000], ["M9", 83.080, 80.000], ["M9", 75.080, 80.000],
  ["M9", 123.080, 80.000], ["M9", 115.080, 80.000], ["M9", 163.080, 80.000], ["M9", 155.080, 80.000],
  ["M9", 203.080, 80.000], ["M9", 195.080, 80.000], ["M9", 243.080, 80.000], ["M9", 235.080, 80.000],
  ["M9", 283.080, 80.000], ["M9", 275.080, 80.000], ["M9", 323.080, 80.000], ["M9", 315.080, 80.000],
  ["M9", 363.080, 80.000], ["M9", 355.080, 80.000], ["M9", 403.080, 80.000], ["M9", 395.080, 80.000],
  ["M9", 443.080, 80.000], ["M9", 435.080, 80.000], ["M9", 483.080, 80.000], ["M9", 475.080, 80.000],
  ["M9", 523.080, 80.000], ["M9", 515.080, 80.000], ["M9", 563.080, 80.000], ["M9", 555.080, 80.000],
  ["M9", 603.080, 80.000], ["M9", 595.080, 80.000], ["M9", 643.080, 80.000], ["M9", 635.080, 80.000],
  ["M9", 683.080, 80.000], ["M9", 675.080, 80.000], ["M9", 723.080, 80.000], ["M9", 715.080, 80.000],
  ["M9", 763.080, 80.000], ["M9", 755.080, 80.000], ["M9", 803.080, 80.000], ["M9", 795.080, 80.000],
  ["M9", 43.080, 120.000], ["M9", 35.080, 120.000], ["M9", 83.080, 120.000], ["M9", 75.080, 120.000],
  ["M9", 123.080, 120.000], ["M9", 115.080, 120.000], ["M9", 163.080, 120.000], ["M9", 155.080, 120.000],
  ["M9", 203.080, 120.000], ["M9", 195.080, 120.000], ["M9", 243.080, 120.000], ["M9", 235.080, 120.000],
  ["M9", 283.080, 120.000], ["M9", 275.080, 120.000], ["M9", 323.080, 120.000], ["M9", 315.080, 120.000],
  ["M9", 363.080, 120.000], ["M9", 355.080, 120.000], ["M9", 403.080, 120.000], ["M9", 395.080, 120.000],
  ["M9", 443.080, 120.000], ["M9", 435.080, 120.000], ["M9", 483.080, 120.000], ["M9", 475.080, 120.000],
  ["M9", 523.080, 120.000], ["M9", 515.080, 120.000], ["M9", 563.080, 120.000], ["M9", 555.080, 120.000],
  ["M9", 603.080, 120.000], ["M9", 595.080, 120.000], ["M9", 643.080, 120.000], ["M9", 635.080, 120.000],
  ["M9", 683.080, 120.000], ["M9", 675.080, 120.000], ["M9", 723.080, 120.000], ["M9", 715.080, 120.000],
  ["M9", 763.080, 120.000], ["M9", 755.080, 120.000], ["M9", 803.080, 120.000], ["M9", 795.080, 120.000],
  ["M9", 43.080, 160.000], ["M9", 35.080, 160.000], ["M9", 83.080, 160.000], ["M9", 75.080, 160.000],
  ["M9", 123.080, 160.000], ["M9", 115.080, 160.000], ["M9", 163.080, 160.000], ["M9", 155.080, 160.000],
  ["M9", 203.080, 160.000], ["M9", 195.080, 160.000], ["M9", 243.080, 160.000], ["M9", 235.080, 160.000],
  ["M9", 283.080, 160.000], ["M9", 275.080, 160.000], ["M9", 323.080, 160.000], ["M9", 315.080, 160.000],
  ["M9", 363.080, 160.000], ["M9", 355.080, 160.000], ["M9", 403.080, 160.000], ["M9", 395.080, 160.000],
  ["M9", 443.080, 160.000], ["M9", 435.080, 160.000], ["M9", 483.080, 160.000], ["M9", 475.080, 160.000],
  ["M9", 523.080, 160.000], ["M9", 515.080, 160.000], ["M9", 563.080, 160.000], ["M9", 555.080, 160.000],
  ["M9", 603.080, 160.000], ["M9", 595.080, 160.000], ["M9", 643.080, 160.000], ["M9", 635.080, 160.000],
  ["M9", 683.080, 160.000], ["M9", 675.080, 160.000], ["M9", 723.080, 160.000], ["M9", 715.080, 160.000],
  ["M9", 763.080, 160.000], ["M9", 755.080, 160.000], ["M9", 803.080, 160.000], ["M9", 795.080, 160.000],
  ["M9", 43.080, 200.000], ["M9", 35.080, 200.000], ["M9", 83.080, 200.000], ["M9", 75.080, 200.000],
  ["M9", 123.080, 200.000], ["M9", 115.080, 200.000], ["M9", 163.080, 200.000], ["M9", 155.080, 200.000],
  ["M9", 203.080, 200.000], ["M9", 195.080, 200.000], ["M9", 243.080, 200.000], ["M9", 235.080, 200.000],
  ["M9", 283.080, 200.000], ["M9", 275.080, 200.000], ["M9", 323.080, 200.000], ["M9", 315.080, 200.000],
  ["M9", 363.080, 200.000], ["M9", 355.080, 200.000], ["M9", 403.080, 200.000], ["M9", 395.080, 200.000],
  ["M9", 443.080, 200.000], ["M9", 435.080, 200.000], ["M9", 483.080, 200.000], ["M9", 475.080, 200.000],
  ["M9", 523.080, 200.000], ["M9", 515.080, 200.000], ["M9", 563.080, 200.000], ["M9", 555.080, 200.000],
  ["M9", 603.080, 200.000], ["M9", 595.080, 200.000], ["M9", 643.080, 200.000], ["M9", 635.080, 200.000],
  ["M9", 683.080, 200.000], ["M9", 675.080, 200.000], ["M9", 723.080, 200.000], ["M9", 715.080, 200.000],
  ["M9", 763.080, 200.000], ["M9", 755.080, 200.000], ["M9", 803.080, 200.000], ["M9", 795.080, 200.000],
  ["M9", 43.080, 240.000], ["M9", 35.080, 240.000], ["M9", 83.080, 240.000], ["M9", 75.080, 240.000],
  ["M9", 123.080, 240.000], ["M9", 115.080, 240.000], ["M9", 163.080, 240.000], ["M9", 155.080, 240.000],
  ["M9", 203.080, 240.000], ["M9", 195.080, 240.000], ["M9", 243.080, 240.000], ["M9", 235.080, 240.000],
  ["M9", 283.080, 240.000], ["M9", 275.080, 240.000], ["M9", 323.080, 240.000], ["M9", 315.080, 240.000],
  ["M9", 363.080, 240.000], ["M9", 355.080, 240.000], ["M9", 403.080, 240.000], ["M9", 395.080, 240.000],
  ["M9", 443.080, 240.000], ["M9", 435.080, 240.000], ["M9", 483.080, 240.000], ["M9", 475.080, 240.000],
  ["M9", 523.080, 240.000], ["M9", 515.080, 240.000], ["M9", 563.080, 240.000], ["M9", 555.080, 240.000],
  ["M9", 603.080, 240.000], ["M9", 595.080, 240.000], ["M9", 643.080, 240.000], ["M9", 635.080, 240.000],
  ["M9", 683.080, 240.000], ["M9", 675.080, 240.000], ["M9", 723.080, 240.000], ["M9", 715.080, 240.000],
  ["M9", 763.080, 240.000], ["M9", 755.080, 240.000], ["M9", 803.080, 240.000], ["M9", 795.080, 240.000],
  ["M9", 43.080, 280.000], ["M9", 35.080, 280.000], ["M9", 83.080, 280.000], ["M9", 75.080, 280.000],
  ["M9", 123.080, 280.000], ["M9", 115.080, 280.000], ["M9", 163.080, 280.000], ["M9", 155.080, 280.000],
  ["M9", 203.080, 280.000], ["M9", 195.080, 280.000], ["M9", 243.080, 280.000], ["M9", 235.080, 280.000],
  ["M9", 283.080, 280.000], ["M9", 275.080, 280.000], ["M9", 323.080, 280.000], ["M9", 315.080, 280.000],
  ["M9", 363.080, 280.000], ["M9", 355.080, 280.000], ["M9", 403.080, 280.000], ["M9", 395.080, 280.000],
  ["M9", 443.080, 280.000], ["M9", 435.080, 280.000], ["M9", 483.080, 280.000], ["M9", 475.080, 280.000],
  ["M9", 523.080, 280.000], ["M9", 515.080, 280.000], ["M9", 563.080, 280.000], ["M9", 555.080, 280.000],
  ["M9", 603.080, 280.000], ["M9", 595.080, 280.000], ["M9", 643.080, 280.000], ["M9", 635.080, 280.000],
  ["M9", 683.080, 280.000], ["M9", 675.080, 280.000], ["M9", 723.080, 280.000], ["M9", 715.080, 280.000],
  ["M9", 763.080, 280.000], ["M9", 755.080, 280.000], ["M9", 803.080, 280.000], ["M9", 795.080, 280.000],
  ["M9", 43.080, 320.000], ["M9", 35.080, 320.000], ["M9", 83.080, 320.000], ["M9", 75.080, 320.000],
  ["M9", 123.080, 320.000], ["M9", 115.080, 320.000], ["M9", 163.080, 320.000], ["M9", 155.080, 320.000],
  ["M9", 203.080, 320.000], ["M9", 195.080, 320.000], ["M9", 243.080, 320.000], ["M9", 235.080, 320.000],
  ["M9", 283.080, 320.000], ["M9", 275.080, 320.000], ["M9", 323.080, 320.000], ["M9", 315.080, 320.000],
  ["M9", 363.080, 320.000], ["M9", 355.080, 320.000], ["M9", 403.080, 320.000], ["M9", 395.080, 320.000],
  ["M9", 443.080, 320.000], ["M9", 435.080, 320.000], ["M9", 483.080, 320.000], ["M9", 475.080, 320.000],
  ["M9", 523.080, 320.000], ["M9", 515.080, 320.000], ["M9", 563.080, 320.000], ["M9", 555.080, 320.000],
  ["M9", 603.080, 320.000], ["M9", 595.080, 320.000], ["M9", 643.080, 320.000], ["M9", 635.080, 320.000],
  ["M9", 683.080, 320.000], ["M9", 675.080, 320.000], ["M9", 723.080, 320.000], ["M9", 715.080, 320.000],
  ["M9", 763.080, 320.000], ["M9", 755.080, 320.000], ["M9", 803.080, 320.000], ["M9", 795.080, 320.000],
  ["M9", 43.080, 360.000], ["M9", 35.080, 360.000], ["M9", 83.080, 360.000], ["M9", 75.080, 360.000],
  ["M9", 123.080, 360.000], ["M9", 115.080, 360.000], ["M9", 163.080, 360.000], ["M9", 155.080, 360.000],
  ["M9", 203.080, 360.000], ["M9", 195.080, 360.000], ["M9", 243.080, 360.000], ["M9", 235.080, 360.000],
  ["M9", 283.080, 360.000], ["M9", 275.080, 360.000], ["M9", 323.080, 360.000], ["M9", 315.080, 360.000],
  ["M9", 363.080, 360.000], ["M9", 355.080, 360.000], ["M9", 403.080, 360.000], ["M9", 395.080, 360.000],
  ["M9", 443.080, 360.000], ["M9", 435.080, 360.000], ["M9", 483.080, 360.000], ["M9", 475.080, 360.000],
  ["M9", 523.080, 360.000], ["M9", 515.080, 360.000], ["M9", 563.080, 360.000], ["M9", 555.080, 360.000],
  ["M9", 603.080, 360.000], ["M9", 595.080, 360.000], ["M9", 643.080, 360.000], ["M9", 635.080, 360.000],
  ["M9", 683.080, 360.000], ["M9", 675.080, 360.000], ["M9", 723.080, 360.000], ["M9", 715.080, 360.000],
  ["M9", 763.080, 360.000], ["M9", 755.080, 360.000], ["M9", 803.080, 360.000], ["M9", 795.080, 360.000],
]
