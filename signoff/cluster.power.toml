# ============================================================================
# cluster.power.toml
# Cluster feed points at the chip's M8 straps
# ============================================================================
# Written by scripts/feed_points.tcl (make feed-points) from the layouts.
[power]
sources.VDD = [
    ["M7", 10.552, 10.0], ["M7", 10.552, 30.0], ["M7", 10.552, 50.0], ["M7", 10.552, 70.0],
    ["M7", 10.552, 90.0], ["M7", 10.552, 110.0], ["M7", 10.552, 130.0], ["M7", 10.552, 150.0],
    ["M7", 10.552, 170.0], ["M7", 10.552, 190.0], ["M7", 10.552, 210.0], ["M7", 10.552, 230.0],
    ["M7", 10.552, 250.0], ["M7", 10.552, 270.0], ["M7", 10.552, 290.0], ["M7", 10.552, 310.0],
    ["M7", 10.552, 330.0], ["M7", 10.552, 350.0], ["M7", 10.552, 370.0], ["M7", 10.552, 390.0],
    ["M7", 10.552, 410.0], ["M7", 10.552, 430.0], ["M7", 10.552, 450.0], ["M7", 10.552, 470.0],
    ["M7", 24.852, 10.0], ["M7", 24.852, 30.0], ["M7", 24.852, 50.0], ["M7", 24.852, 70.0],
    ["M7", 24.852, 90.0], ["M7", 24.852, 110.0], ["M7", 24.852, 130.0], ["M7", 24.852, 150.0],
    ["M7", 24.852, 170.0], ["M7", 24.852, 190.0], ["M7", 24.852, 210.0], ["M7", 24.852, 230.0],
    ["M7", 24.852, 250.0], ["M7", 24.852, 270.0], ["M7", 24.852, 290.0], ["M7", 24.852, 310.0],
    ["M7", 24.852, 330.0], ["M7", 24.852, 350.0], ["M7", 24.852, 370.0], ["M7", 24.852, 390.0],
    ["M7", 24.852, 410.0], ["M7", 24.852, 430.0], ["M7", 24.852, 450.0], ["M7", 24.852, 470.0],
    ["M7", 38.792, 10.0], ["M7", 38.792, 30.0], ["M7", 38.792, 50.0], ["M7", 38.792, 70.0],
    ["M7", 38.792, 90.0], ["M7", 38.792, 110.0], ["M7", 38.792, 130.0], ["M7", 38.792, 150.0],
    ["M7", 38.792, 170.0], ["M7", 38.792, 190.0], ["M7", 38.792, 210.0], ["M7", 38.792, 230.0],
    ["M7", 38.792, 250.0], ["M7", 38.792, 270.0], ["M7", 38.792, 290.0], ["M7", 38.792, 310.0],
    ["M7", 38.792, 330.0], ["M7", 38.792, 350.0], ["M7", 38.792, 370.0], ["M7", 38.792, 390.0],
    ["M7", 38.792, 410.0], ["M7", 38.792, 430.0], ["M7", 38.792, 450.0], ["M7", 38.792, 470.0],
    ["M7", 52.732, 10.0], ["M7", 52.732, 30.0], ["M7", 52.732, 50.0], ["M7", 52.732, 70.0],
    ["M7", 52.732, 90.0], ["M7", 52.732, 110.0], ["M7", 52.732, 130.0], ["M7", 52.732, 150.0],
    ["M7", 52.732, 170.0], ["M7", 52.732, 190.0], ["M7", 52.732, 210.0], ["M7", 52.732, 230.0],
    ["M7", 52.732, 250.0], ["M7", 52.732, 270.0], ["M7", 52.732, 290.0], ["M7", 52.732, 310.0],
    ["M7", 52.732, 330.0], ["M7", 52.732, 350.0], ["M7", 52.732, 370.0], ["M7", 52.732, 390.0],
    ["M7", 52.732, 410.0], ["M7", 52.732, 430.0], ["M7", 52.732, 450.0], ["M7", 52.732, 470.0],
    ["M7", 66.672, 10.0], ["M7", 66.672, 30.0], ["M7", 66.672, 50.0], ["M7", 66.672, 70.0],
    ["M7", 66.672, 90.0], ["M7", 66.672, 110.0], ["M7", 66.672, 130.0], ["M7", 66.672, 150.0],
    ["M7", 66.672, 170.0], ["M7", 66.672, 190.0], ["M7", 66.672, 210.0], ["M7", 66.672, 230.0],
    ["M7", 66.672, 250.0], ["M7", 66.672, 270.0], ["M7", 66.672, 290.0], ["M7", 66.672, 310.0],
    ["M7", 66.672, 330.0], ["M7", 66.672, 350.0], ["M7", 66.672, 370.0], ["M7", 66.672, 390.0],
    ["M7", 66.672, 410.0], ["M7", 66.672, 430.0], ["M7", 66.672, 450.0], ["M7", 66.672, 470.0],
    ["M7", 80.612, 10.0], ["M7", 80.612, 30.0], ["M7", 80.612, 50.0], ["M7", 80.612, 70.0],
    ["M7", 80.612, 90.0], ["M7", 80.612, 110.0], ["M7", 80.612, 130.0], ["M7", 80.612, 150.0],
    ["M7", 80.612, 170.0], ["M7", 80.612, 190.0], ["M7", 80.612, 210.0], ["M7", 80.612, 230.0],
    ["M7", 80.612, 250.0], ["M7", 80.612, 270.0], ["M7", 80.612, 290.0], ["M7", 80.612, 310.0],
    ["M7", 80.612, 330.0], ["M7", 80.612, 350.0], ["M7", 80.612, 370.0], ["M7", 80.612, 390.0],
    ["M7", 80.612, 410.0], ["M7", 80.612, 430.0], ["M7", 80.612, 450.0], ["M7", 80.612, 470.0],
    ["M7", 94.912, 10.0], ["M7", 94.912, 30.0], ["M7", 94.912, 50.0], ["M7", 94.912, 70.0],
    ["M7", 94.912, 90.0], ["M7", 94.912, 110.0], ["M7", 94.912, 130.0], ["M7", 94.912, 150.0],
    ["M7", 94.912, 170.0], ["M7", 94.912, 190.0], ["M7", 94.912, 210.0], ["M7", 94.912, 230.0],
    ["M7", 94.912, 250.0], ["M7", 94.912, 270.0], ["M7", 94.912, 290.0], ["M7", 94.912, 310.0],
    ["M7", 94.912, 330.0], ["M7", 94.912, 350.0], ["M7", 94.912, 370.0], ["M7", 94.912, 390.0],
    ["M7", 94.912, 410.0], ["M7", 94.912, 430.0], ["M7", 94.912, 450.0], ["M7", 94.912, 470.0],
    ["M7", 111.862, 10.0], ["M7", 111.862, 30.0], ["M7", 111.862, 50.0], ["M7", 111.862, 70.0],
    ["M7", 111.862, 90.0], ["M7", 111.862, 110.0], ["M7", 111.862, 130.0], ["M7", 111.862, 150.0],
    ["M7", 111.862, 170.0], ["M7", 111.862, 190.0], ["M7", 111.862, 210.0], ["M7", 111.862, 230.0],
    ["M7", 111.862, 250.0], ["M7", 111.862, 270.0], ["M7", 111.862, 290.0], ["M7", 111.862, 310.0],
    ["M7", 111.862, 330.0], ["M7", 111.862, 350.0], ["M7", 111.862, 370.0], ["M7", 111.862, 390.0],
    ["M7", 111.862, 410.0], ["M7", 111.862, 430.0], ["M7", 111.862, 450.0], ["M7", 111.862, 470.0],
    ["M7", 125.362, 10.0], ["M7", 125.362, 30.0], ["M7", 125.362, 50.0], ["M7", 125.362, 70.0],
    ["M7", 125.362, 90.0], ["M7", 125.362, 110.0], ["M7", 125.362, 130.0], ["M7", 125.362, 150.0],
    ["M7", 125.362, 170.0], ["M7", 125.362, 190.0], ["M7", 125.362, 210.0], ["M7", 125.362, 230.0],
    ["M7", 125.362, 250.0], ["M7", 125.362, 270.0], ["M7", 125.362, 290.0], ["M7", 125.362, 310.0],
    ["M7", 125.362, 330.0], ["M7", 125.362, 350.0], ["M7", 125.362, 370.0], ["M7", 125.362, 390.0],
    ["M7", 125.362, 410.0], ["M7", 125.362, 430.0], ["M7", 125.362, 450.0], ["M7", 125.362, 470.0],
    ["M7", 142.312, 10.0], ["M7", 142.312, 30.0], ["M7", 142.312, 50.0], ["M7", 142.312, 70.0],
    ["M7", 142.312, 90.0], ["M7", 142.312, 110.0], ["M7", 142.312, 130.0], ["M7", 142.312, 150.0],
    ["M7", 142.312, 170.0], ["M7", 142.312, 190.0], ["M7", 142.312, 210.0], ["M7", 142.312, 230.0],
    ["M7", 142.312, 250.0], ["M7", 142.312, 270.0], ["M7", 142.312, 290.0], ["M7", 142.312, 310.0],
    ["M7", 142.312, 330.0], ["M7", 142.312, 350.0], ["M7", 142.312, 370.0], ["M7", 142.312, 390.0],
    ["M7", 142.312, 410.0], ["M7", 142.312, 430.0], ["M7", 142.312, 450.0], ["M7", 142.312, 470.0],
    ["M7", 156.612, 10.0], ["M7", 156.612, 30.0], ["M7", 156.612, 50.0], ["M7", 156.612, 70.0],
    ["M7", 156.612, 90.0], ["M7", 156.612, 110.0], ["M7", 156.612, 130.0], ["M7", 156.612, 150.0],
    ["M7", 156.612, 170.0], ["M7", 156.612, 190.0], ["M7", 156.612, 210.0], ["M7", 156.612, 230.0],
    ["M7", 156.612, 250.0], ["M7", 156.612, 270.0], ["M7", 156.612, 290.0], ["M7", 156.612, 310.0],
    ["M7", 156.612, 330.0], ["M7", 156.612, 350.0], ["M7", 156.612, 370.0], ["M7", 156.612, 390.0],
    ["M7", 156.612, 410.0], ["M7", 156.612, 430.0], ["M7", 156.612, 450.0], ["M7", 156.612, 470.0],
    ["M7", 170.552, 10.0], ["M7", 170.552, 30.0], ["M7", 170.552, 50.0], ["M7", 170.552, 70.0],
    ["M7", 170.552, 90.0], ["M7", 170.552, 110.0], ["M7", 170.552, 130.0], ["M7", 170.552, 150.0],
    ["M7", 170.552, 170.0], ["M7", 170.552, 190.0], ["M7", 170.552, 210.0], ["M7", 170.552, 230.0],
    ["M7", 170.552, 250.0], ["M7", 170.552, 270.0], ["M7", 170.552, 290.0], ["M7", 170.552, 310.0],
    ["M7", 170.552, 330.0], ["M7", 170.552, 350.0], ["M7", 170.552, 370.0], ["M7", 170.552, 390.0],
    ["M7", 170.552, 410.0], ["M7", 170.552, 430.0], ["M7", 170.552, 450.0], ["M7", 170.552, 470.0],
    ["M7", 184.492, 10.0], ["M7", 184.492, 30.0], ["M7", 184.492, 50.0], ["M7", 184.492, 70.0],
    ["M7", 184.492, 90.0], ["M7", 184.492, 110.0], ["M7", 184.492, 130.0], ["M7", 184.492, 150.0],
    ["M7", 184.492, 170.0], ["M7", 184.492, 190.0], ["M7", 184.492, 210.0], ["M7", 184.492, 230.0],
    ["M7", 184.492, 250.0], ["M7", 184.492, 270.0], ["M7", 184.492, 290.0], ["M7", 184.492, 310.0],
    ["M7", 184.492, 330.0], ["M7", 184.492, 350.0], ["M7", 184.492, 370.0], ["M7", 184.492, 390.0],
    ["M7", 184.492, 410.0], ["M7", 184.492, 430.0], ["M7", 184.492, 450.0], ["M7", 184.492, 470.0],
    ["M7", 198.432, 10.0], ["M7", 198.432, 30.0], ["M7", 198.432, 50.0], ["M7", 198.432, 70.0],
    ["M7", 198.432, 90.0], ["M7", 198.432, 110.0], ["M7", 198.432, 130.0], ["M7", 198.432, 150.0],
    ["M7", 198.432, 170.0], ["M7", 198.432, 190.0], ["M7", 198.432, 210.0], ["M7", 198.432, 230.0],
    ["M7", 198.432, 250.0], ["M7", 198.432, 270.0], ["M7", 198.432, 290.0], ["M7", 198.432, 310.0],
    ["M7", 198.432, 330.0], ["M7", 198.432, 350.0], ["M7", 198.432, 370.0], ["M7", 198.432, 390.0],
    ["M7", 198.432, 410.0], ["M7", 198.432, 430.0], ["M7", 198.432, 450.0], ["M7", 198.432, 470.0],
    ["M7", 212.372, 50.0], ["M7", 212.372, 70.0], ["M7", 212.372, 90.0], ["M7", 212.372, 110.0],
    ["M7", 212.372, 130.0], ["M7", 212.372, 150.0], ["M7", 212.372, 170.0], ["M7", 212.372, 190.0],
    ["M7", 212.372, 210.0], ["M7", 212.372, 230.0], ["M7", 212.372, 250.0], ["M7", 212.372, 270.0],
    ["M7", 212.372, 290.0], ["M7", 212.372, 310.0], ["M7", 212.372, 330.0], ["M7", 212.372, 350.0],
    ["M7", 212.372, 370.0], ["M7", 212.372, 390.0], ["M7", 212.372, 410.0], ["M7", 212.372, 430.0],
    ["M7", 212.372, 450.0], ["M7", 212.372, 470.0], ["M7", 226.672, 50.0], ["M7", 226.672, 70.0],
    ["M7", 226.672, 90.0], ["M7", 226.672, 110.0], ["M7", 226.672, 130.0], ["M7", 226.672, 150.0],
    ["M7", 226.672, 170.0], ["M7", 226.672, 190.0], ["M7", 226.672, 210.0], ["M7", 226.672, 230.0],
    ["M7", 226.672, 250.0], ["M7", 226.672, 270.0], ["M7", 226.672, 290.0], ["M7", 226.672, 310.0],
    ["M7", 226.672, 330.0], ["M7", 226.672, 350.0], ["M7", 226.672, 370.0], ["M7", 226.672, 390.0],
    ["M7", 226.672, 410.0], ["M7", 226.672, 430.0], ["M7", 226.672, 450.0], ["M7", 226.672, 470.0],
]
sources.VSS = [
    ["M7", 9.848, 20.0], ["M7", 9.848, 40.0], ["M7", 9.848, 60.0], ["M7", 9.848, 80.0],
    ["M7", 9.848, 100.0], ["M7", 9.848, 120.0], ["M7", 9.848, 140.0], ["M7", 9.848, 160.0],
    ["M7", 9.848, 180.0], ["M7", 9.848, 200.0], ["M7", 9.848, 220.0], ["M7", 9.848, 240.0],
    ["M7", 9.848, 260.0], ["M7", 9.848, 280.0], ["M7", 9.848, 300.0], ["M7", 9.848, 320.0],
    ["M7", 9.848, 340.0], ["M7", 9.848, 360.0], ["M7", 9.848, 380.0], ["M7", 9.848, 400.0],
    ["M7", 9.848, 420.0], ["M7", 9.848, 440.0], ["M7", 9.848, 460.0], ["M7", 24.148, 20.0],
    ["M7", 24.148, 40.0], ["M7", 24.148, 60.0], ["M7", 24.148, 80.0], ["M7", 24.148, 100.0],
    ["M7", 24.148, 120.0], ["M7", 24.148, 140.0], ["M7", 24.148, 160.0], ["M7", 24.148, 180.0],
    ["M7", 24.148, 200.0], ["M7", 24.148, 220.0], ["M7", 24.148, 240.0], ["M7", 24.148, 260.0],
    ["M7", 24.148, 280.0], ["M7", 24.148, 300.0], ["M7", 24.148, 320.0], ["M7", 24.148, 340.0],
    ["M7", 24.148, 360.0], ["M7", 24.148, 380.0], ["M7", 24.148, 400.0], ["M7", 24.148, 420.0],
    ["M7", 24.148, 440.0], ["M7", 24.148, 460.0], ["M7", 38.088, 20.0], ["M7", 38.088, 40.0],
    ["M7", 38.088, 60.0], ["M7", 38.088, 80.0], ["M7", 38.088, 100.0], ["M7", 38.088, 120.0],
    ["M7", 38.088, 140.0], ["M7", 38.088, 160.0], ["M7", 38.088, 180.0], ["M7", 38.088, 200.0],
    ["M7", 38.088, 220.0], ["M7", 38.088, 240.0], ["M7", 38.088, 260.0], ["M7", 38.088, 280.0],
    ["M7", 38.088, 300.0], ["M7", 38.088, 320.0], ["M7", 38.088, 340.0], ["M7", 38.088, 360.0],
    ["M7", 38.088, 380.0], ["M7", 38.088, 400.0], ["M7", 38.088, 420.0], ["M7", 38.088, 440.0],
    ["M7", 38.088, 460.0], ["M7", 52.028, 20.0], ["M7", 52.028, 40.0], ["M7", 52.028, 60.0],
    ["M7", 52.028, 80.0], ["M7", 52.028, 100.0], ["M7", 52.028, 120.0], ["M7", 52.028, 140.0],
    ["M7", 52.028, 160.0], ["M7", 52.028, 180.0], ["M7", 52.028, 200.0], ["M7", 52.028, 220.0],
    ["M7", 52.028, 240.0], ["M7", 52.028, 260.0], ["M7", 52.028, 280.0], ["M7", 52.028, 300.0],
    ["M7", 52.028, 320.0], ["M7", 52.028, 340.0], ["M7", 52.028, 360.0], ["M7", 52.028, 380.0],
    ["M7", 52.028, 400.0], ["M7", 52.028, 420.0], ["M7", 52.028, 440.0], ["M7", 52.028, 460.0],
    ["M7", 65.968, 20.0], ["M7", 65.968, 40.0], ["M7", 65.968, 60.0], ["M7", 65.968, 80.0],
    ["M7", 65.968, 100.0], ["M7", 65.968, 120.0], ["M7", 65.968, 140.0], ["M7", 65.968, 160.0],
    ["M7", 65.968, 180.0], ["M7", 65.968, 200.0], ["M7", 65.968, 220.0], ["M7", 65.968, 240.0],
    ["M7", 65.968, 260.0], ["M7", 65.968, 280.0], ["M7", 65.968, 300.0], ["M7", 65.968, 320.0],
    ["M7", 65.968, 340.0], ["M7", 65.968, 360.0], ["M7", 65.968, 380.0], ["M7", 65.968, 400.0],
    ["M7", 65.968, 420.0], ["M7", 65.968, 440.0], ["M7", 65.968, 460.0], ["M7", 79.908, 20.0],
    ["M7", 79.908, 40.0], ["M7", 79.908, 60.0], ["M7", 79.908, 80.0], ["M7", 79.908, 100.0],
    ["M7", 79.908, 120.0], ["M7", 79.908, 140.0], ["M7", 79.908, 160.0], ["M7", 79.908, 180.0],
    ["M7", 79.908, 200.0], ["M7", 79.908, 220.0], ["M7", 79.908, 240.0], ["M7", 79.908, 260.0],
    ["M7", 79.908, 280.0], ["M7", 79.908, 300.0], ["M7", 79.908, 320.0], ["M7", 79.908, 340.0],
    ["M7", 79.908, 360.0], ["M7", 79.908, 380.0], ["M7", 79.908, 400.0], ["M7", 79.908, 420.0],
    ["M7", 79.908, 440.0], ["M7", 79.908, 460.0], ["M7", 94.208, 20.0], ["M7", 94.208, 40.0],
    ["M7", 94.208, 60.0], ["M7", 94.208, 80.0], ["M7", 94.208, 100.0], ["M7", 94.208, 120.0],
    ["M7", 94.208, 140.0], ["M7", 94.208, 160.0], ["M7", 94.208, 180.0], ["M7", 94.208, 200.0],
    ["M7", 94.208, 220.0], ["M7", 94.208, 240.0], ["M7", 94.208, 260.0], ["M7", 94.208, 280.0],
    ["M7", 94.208, 300.0], ["M7", 94.208, 320.0], ["M7", 94.208, 340.0], ["M7", 94.208, 360.0],
    ["M7", 94.208, 380.0], ["M7", 94.208, 400.0], ["M7", 94.208, 420.0], ["M7", 94.208, 440.0],
    ["M7", 94.208, 460.0], ["M7", 111.158, 20.0], ["M7", 111.158, 40.0], ["M7", 111.158, 60.0],
    ["M7", 111.158, 80.0], ["M7", 111.158, 100.0], ["M7", 111.158, 120.0], ["M7", 111.158, 140.0],
    ["M7", 111.158, 160.0], ["M7", 111.158, 180.0], ["M7", 111.158, 200.0], ["M7", 111.158, 220.0],
    ["M7", 111.158, 240.0], ["M7", 111.158, 260.0], ["M7", 111.158, 280.0], ["M7", 111.158, 300.0],
    ["M7", 111.158, 320.0], ["M7", 111.158, 340.0], ["M7", 111.158, 360.0], ["M7", 111.158, 380.0],
    ["M7", 111.158, 400.0], ["M7", 111.158, 420.0], ["M7", 111.158, 440.0], ["M7", 111.158, 460.0],
    ["M7", 124.658, 20.0], ["M7", 124.658, 40.0], ["M7", 124.658, 60.0], ["M7", 124.658, 80.0],
    ["M7", 124.658, 100.0], ["M7", 124.658, 120.0], ["M7", 124.658, 140.0], ["M7", 124.658, 160.0],
    ["M7", 124.658, 180.0], ["M7", 124.658, 200.0], ["M7", 124.658, 220.0], ["M7", 124.658, 240.0],
    ["M7", 124.658, 260.0], ["M7", 124.658, 280.0], ["M7", 124.658, 300.0], ["M7", 124.658, 320.0],
    ["M7", 124.658, 340.0], ["M7", 124.658, 360.0], ["M7", 124.658, 380.0], ["M7", 124.658, 400.0],
    ["M7", 124.658, 420.0], ["M7", 124.658, 440.0], ["M7", 124.658, 460.0], ["M7", 141.608, 20.0],
    ["M7", 141.608, 40.0], ["M7", 141.608, 60.0], ["M7", 141.608, 80.0], ["M7", 141.608, 100.0],
    ["M7", 141.608, 120.0], ["M7", 141.608, 140.0], ["M7", 141.608, 160.0], ["M7", 141.608, 180.0],
    ["M7", 141.608, 200.0], ["M7", 141.608, 220.0], ["M7", 141.608, 240.0], ["M7", 141.608, 260.0],
    ["M7", 141.608, 280.0], ["M7", 141.608, 300.0], ["M7", 141.608, 320.0], ["M7", 141.608, 340.0],
    ["M7", 141.608, 360.0], ["M7", 141.608, 380.0], ["M7", 141.608, 400.0], ["M7", 141.608, 420.0],
    ["M7", 141.608, 440.0], ["M7", 141.608, 460.0], ["M7", 155.908, 20.0], ["M7", 155.908, 40.0],
    ["M7", 155.908, 60.0], ["M7", 155.908, 80.0], ["M7", 155.908, 100.0], ["M7", 155.908, 120.0],
    ["M7", 155.908, 140.0], ["M7", 155.908, 160.0], ["M7", 155.908, 180.0], ["M7", 155.908, 200.0],
    ["M7", 155.908, 220.0], ["M7", 155.908, 240.0], ["M7", 155.908, 260.0], ["M7", 155.908, 280.0],
    ["M7", 155.908, 300.0], ["M7", 155.908, 320.0], ["M7", 155.908, 340.0], ["M7", 155.908, 360.0],
    ["M7", 155.908, 380.0], ["M7", 155.908, 400.0], ["M7", 155.908, 420.0], ["M7", 155.908, 440.0],
    ["M7", 155.908, 460.0], ["M7", 169.848, 20.0], ["M7", 169.848, 40.0], ["M7", 169.848, 60.0],
    ["M7", 169.848, 80.0], ["M7", 169.848, 100.0], ["M7", 169.848, 120.0], ["M7", 169.848, 140.0],
    ["M7", 169.848, 160.0], ["M7", 169.848, 180.0], ["M7", 169.848, 200.0], ["M7", 169.848, 220.0],
    ["M7", 169.848, 240.0], ["M7", 169.848, 260.0], ["M7", 169.848, 280.0], ["M7", 169.848, 300.0],
    ["M7", 169.848, 320.0], ["M7", 169.848, 340.0], ["M7", 169.848, 360.0], ["M7", 169.848, 380.0],
    ["M7", 169.848, 400.0], ["M7", 169.848, 420.0], ["M7", 169.848, 440.0], ["M7", 169.848, 460.0],
    ["M7", 183.788, 20.0], ["M7", 183.788, 40.0], ["M7", 183.788, 60.0], ["M7", 183.788, 80.0],
    ["M7", 183.788, 100.0], ["M7", 183.788, 120.0], ["M7", 183.788, 140.0], ["M7", 183.788, 160.0],
    ["M7", 183.788, 180.0], ["M7", 183.788, 200.0], ["M7", 183.788, 220.0], ["M7", 183.788, 240.0],
    ["M7", 183.788, 260.0], ["M7", 183.788, 280.0], ["M7", 183.788, 300.0], ["M7", 183.788, 320.0],
    ["M7", 183.788, 340.0], ["M7", 183.788, 360.0], ["M7", 183.788, 380.0], ["M7", 183.788, 400.0],
    ["M7", 183.788, 420.0], ["M7", 183.788, 440.0], ["M7", 183.788, 460.0], ["M7", 197.728, 20.0],
    ["M7", 197.728, 40.0], ["M7", 197.728, 60.0], ["M7", 197.728, 80.0], ["M7", 197.728, 100.0],
    ["M7", 197.728, 120.0], ["M7", 197.728, 140.0], ["M7", 197.728, 160.0], ["M7", 197.728, 180.0],
    ["M7", 197.728, 200.0], ["M7", 197.728, 220.0], ["M7", 197.728, 240.0], ["M7", 197.728, 260.0],
    ["M7", 197.728, 280.0], ["M7", 197.728, 300.0], ["M7", 197.728, 320.0], ["M7", 197.728, 340.0],
    ["M7", 197.728, 360.0], ["M7", 197.728, 380.0], ["M7", 197.728, 400.0], ["M7", 197.728, 420.0],
    ["M7", 197.728, 440.0], ["M7", 197.728, 460.0], ["M7", 211.668, 40.0], ["M7", 211.668, 60.0],
    ["M7", 211.668, 80.0], ["M7", 211.668, 100.0], ["M7", 211.668, 120.0], ["M7", 211.668, 140.0],
    ["M7", 211.668, 160.0], ["M7", 211.668, 180.0], ["M7", 211.668, 200.0], ["M7", 211.668, 220.0],
    ["M7", 211.668, 240.0], ["M7", 211.668, 260.0], ["M7", 211.668, 280.0], ["M7", 211.668, 300.0],
    ["M7", 211.668, 320.0], ["M7", 211.668, 340.0], ["M7", 211.668, 360.0], ["M7", 211.668, 380.0],
    ["M7", 211.668, 400.0], ["M7", 211.668, 420.0], ["M7", 211.668, 440.0], ["M7", 211.668, 460.0],
    ["M7", 225.968, 40.0], ["M7", 225.968, 60.0], ["M7", 225.968, 80.0], ["M7", 225.968, 100.0],
    ["M7", 225.968, 120.0], ["M7", 225.968, 140.0], ["M7", 225.968, 160.0], ["M7", 225.968, 180.0],
    ["M7", 225.968, 200.0], ["M7", 225.968, 220.0], ["M7", 225.968, 240.0], ["M7", 225.968, 260.0],
    ["M7", 225.968, 280.0], ["M7", 225.968, 300.0], ["M7", 225.968, 320.0], ["M7", 225.968, 340.0],
    ["M7", 225.968, 360.0], ["M7", 225.968, 380.0], ["M7", 225.968, 400.0], ["M7", 225.968, 420.0],
    ["M7", 225.968, 440.0], ["M7", 225.968, 460.0],
]
