# ============================================================================
# tile.r0.toml
# Tile feed points under the cluster straps, R0
# ============================================================================
# Written by scripts/feed_points.tcl (make feed-points) from the layouts.
[power]
sources.VDD = [
    ["M6", 10.552, 1.977], ["M6", 10.552, 4.677], ["M6", 10.552, 7.377], ["M6", 10.552, 10.077],
    ["M6", 10.552, 12.777], ["M6", 10.552, 15.477], ["M6", 10.552, 18.177], ["M6", 10.552, 20.877],
    ["M6", 10.552, 23.577], ["M6", 10.552, 26.277], ["M6", 10.552, 28.977], ["M6", 10.552, 31.677],
    ["M6", 10.552, 34.377], ["M6", 10.552, 37.077], ["M6", 10.552, 39.777], ["M6", 10.552, 42.477],
    ["M6", 10.552, 45.177], ["M6", 10.552, 47.877], ["M6", 10.552, 50.577], ["M6", 10.552, 53.277],
    ["M6", 10.552, 55.977], ["M6", 10.552, 58.677], ["M6", 10.552, 61.377], ["M6", 10.552, 64.077],
    ["M6", 10.552, 66.777], ["M6", 10.552, 69.477], ["M6", 10.552, 72.177], ["M6", 10.552, 74.877],
    ["M6", 10.552, 77.577], ["M6", 10.552, 80.277], ["M6", 10.552, 82.977], ["M6", 10.552, 85.677],
    ["M6", 10.552, 88.377], ["M6", 10.552, 91.077], ["M6", 10.552, 93.777], ["M6", 10.552, 96.477],
    ["M6", 10.552, 99.177], ["M6", 10.552, 101.877], ["M6", 24.852, 1.977], ["M6", 24.852, 4.677],
    ["M6", 24.852, 7.377], ["M6", 24.852, 10.077], ["M6", 24.852, 12.777], ["M6", 24.852, 15.477],
    ["M6", 24.852, 18.177], ["M6", 24.852, 20.877], ["M6", 24.852, 23.577], ["M6", 24.852, 26.277],
    ["M6", 24.852, 28.977], ["M6", 24.852, 31.677], ["M6", 24.852, 34.377], ["M6", 24.852, 37.077],
    ["M6", 24.852, 39.777], ["M6", 24.852, 42.477], ["M6", 24.852, 45.177], ["M6", 24.852, 47.877],
    ["M6", 24.852, 50.577], ["M6", 24.852, 53.277], ["M6", 24.852, 55.977], ["M6", 24.852, 58.677],
    ["M6", 24.852, 61.377], ["M6", 24.852, 64.077], ["M6", 24.852, 66.777], ["M6", 24.852, 69.477],
    ["M6", 24.852, 72.177], ["M6", 24.852, 74.877], ["M6", 24.852, 77.577], ["M6", 24.852, 80.277],
    ["M6", 24.852, 82.977], ["M6", 24.852, 85.677], ["M6", 24.852, 88.377], ["M6", 24.852, 91.077],
    ["M6", 24.852, 93.777], ["M6", 24.852, 96.477], ["M6", 24.852, 99.177], ["M6", 24.852, 101.877],
    ["M6", 38.792, 1.977], ["M6", 38.792, 4.677], ["M6", 38.792, 7.377], ["M6", 38.792, 10.077],
    ["M6", 38.792, 12.777], ["M6", 38.792, 15.477], ["M6", 38.792, 18.177], ["M6", 38.792, 20.877],
    ["M6", 38.792, 23.577], ["M6", 38.792, 26.277], ["M6", 38.792, 28.977], ["M6", 38.792, 31.677],
    ["M6", 38.792, 34.377], ["M6", 38.792, 37.077], ["M6", 38.792, 39.777], ["M6", 38.792, 42.477],
    ["M6", 38.792, 45.177], ["M6", 38.792, 47.877], ["M6", 38.792, 50.577], ["M6", 38.792, 53.277],
    ["M6", 38.792, 55.977], ["M6", 38.792, 58.677], ["M6", 38.792, 61.377], ["M6", 38.792, 64.077],
    ["M6", 38.792, 66.777], ["M6", 38.792, 69.477], ["M6", 38.792, 72.177], ["M6", 38.792, 74.877],
    ["M6", 38.792, 77.577], ["M6", 38.792, 80.277], ["M6", 38.792, 82.977], ["M6", 38.792, 85.677],
    ["M6", 38.792, 88.377], ["M6", 38.792, 91.077], ["M6", 38.792, 93.777], ["M6", 38.792, 96.477],
    ["M6", 38.792, 99.177], ["M6", 38.792, 101.877], ["M6", 52.732, 1.977], ["M6", 52.732, 4.677],
    ["M6", 52.732, 7.377], ["M6", 52.732, 10.077], ["M6", 52.732, 12.777], ["M6", 52.732, 15.477],
    ["M6", 52.732, 18.177], ["M6", 52.732, 20.877], ["M6", 52.732, 23.577], ["M6", 52.732, 26.277],
    ["M6", 52.732, 28.977], ["M6", 52.732, 31.677], ["M6", 52.732, 34.377], ["M6", 52.732, 37.077],
    ["M6", 52.732, 39.777], ["M6", 52.732, 42.477], ["M6", 52.732, 45.177], ["M6", 52.732, 47.877],
    ["M6", 52.732, 50.577], ["M6", 52.732, 53.277], ["M6", 52.732, 55.977], ["M6", 52.732, 58.677],
    ["M6", 52.732, 61.377], ["M6", 52.732, 64.077], ["M6", 52.732, 66.777], ["M6", 52.732, 69.477],
    ["M6", 52.732, 72.177], ["M6", 52.732, 74.877], ["M6", 52.732, 77.577], ["M6", 52.732, 80.277],
    ["M6", 52.732, 82.977], ["M6", 52.732, 85.677], ["M6", 52.732, 88.377], ["M6", 52.732, 91.077],
    ["M6", 52.732, 93.777], ["M6", 52.732, 96.477], ["M6", 52.732, 99.177], ["M6", 52.732, 101.877],
    ["M6", 66.672, 1.977], ["M6", 66.672, 4.677], ["M6", 66.672, 7.377], ["M6", 66.672, 10.077],
    ["M6", 66.672, 12.777], ["M6", 66.672, 15.477], ["M6", 66.672, 18.177], ["M6", 66.672, 20.877],
    ["M6", 66.672, 23.577], ["M6", 66.672, 26.277], ["M6", 66.672, 28.977], ["M6", 66.672, 31.677],
    ["M6", 66.672, 34.377], ["M6", 66.672, 37.077], ["M6", 66.672, 39.777], ["M6", 66.672, 42.477],
    ["M6", 66.672, 45.177], ["M6", 66.672, 47.877], ["M6", 66.672, 50.577], ["M6", 66.672, 53.277],
    ["M6", 66.672, 55.977], ["M6", 66.672, 58.677], ["M6", 66.672, 61.377], ["M6", 66.672, 64.077],
    ["M6", 66.672, 66.777], ["M6", 66.672, 69.477], ["M6", 66.672, 72.177], ["M6", 66.672, 74.877],
    ["M6", 66.672, 77.577], ["M6", 66.672, 80.277], ["M6", 66.672, 82.977], ["M6", 66.672, 85.677],
    ["M6", 66.672, 88.377], ["M6", 66.672, 91.077], ["M6", 66.672, 93.777], ["M6", 66.672, 96.477],
    ["M6", 66.672, 99.177], ["M6", 66.672, 101.877], ["M6", 80.612, 1.977], ["M6", 80.612, 4.677],
    ["M6", 80.612, 7.377], ["M6", 80.612, 10.077], ["M6", 80.612, 12.777], ["M6", 80.612, 15.477],
    ["M6", 80.612, 18.177], ["M6", 80.612, 20.877], ["M6", 80.612, 23.577], ["M6", 80.612, 26.277],
    ["M6", 80.612, 28.977], ["M6", 80.612, 31.677], ["M6", 80.612, 34.377], ["M6", 80.612, 37.077],
    ["M6", 80.612, 39.777], ["M6", 80.612, 42.477], ["M6", 80.612, 45.177], ["M6", 80.612, 47.877],
    ["M6", 80.612, 50.577], ["M6", 80.612, 53.277], ["M6", 80.612, 55.977], ["M6", 80.612, 58.677],
    ["M6", 80.612, 61.377], ["M6", 80.612, 64.077], ["M6", 80.612, 66.777], ["M6", 80.612, 69.477],
    ["M6", 80.612, 72.177], ["M6", 80.612, 74.877], ["M6", 80.612, 77.577], ["M6", 80.612, 80.277],
    ["M6", 80.612, 82.977], ["M6", 80.612, 85.677], ["M6", 80.612, 88.377], ["M6", 80.612, 91.077],
    ["M6", 80.612, 93.777], ["M6", 80.612, 96.477], ["M6", 80.612, 99.177], ["M6", 80.612, 101.877],
    ["M6", 94.912, 1.977], ["M6", 94.912, 4.677], ["M6", 94.912, 7.377], ["M6", 94.912, 10.077],
    ["M6", 94.912, 12.777], ["M6", 94.912, 15.477], ["M6", 94.912, 18.177], ["M6", 94.912, 20.877],
    ["M6", 94.912, 23.577], ["M6", 94.912, 26.277], ["M6", 94.912, 28.977], ["M6", 94.912, 31.677],
    ["M6", 94.912, 34.377], ["M6", 94.912, 37.077], ["M6", 94.912, 39.777], ["M6", 94.912, 42.477],
    ["M6", 94.912, 45.177], ["M6", 94.912, 47.877], ["M6", 94.912, 50.577], ["M6", 94.912, 53.277],
    ["M6", 94.912, 55.977], ["M6", 94.912, 58.677], ["M6", 94.912, 61.377], ["M6", 94.912, 64.077],
    ["M6", 94.912, 66.777], ["M6", 94.912, 69.477], ["M6", 94.912, 72.177], ["M6", 94.912, 74.877],
    ["M6", 94.912, 77.577], ["M6", 94.912, 80.277], ["M6", 94.912, 82.977], ["M6", 94.912, 85.677],
    ["M6", 94.912, 88.377], ["M6", 94.912, 91.077], ["M6", 94.912, 93.777], ["M6", 94.912, 96.477],
    ["M6", 94.912, 99.177], ["M6", 94.912, 101.877],
]
sources.VSS = [
    ["M6", 9.848, 1.593], ["M6", 9.848, 4.293], ["M6", 9.848, 6.993], ["M6", 9.848, 9.693],
    ["M6", 9.848, 12.393], ["M6", 9.848, 15.093], ["M6", 9.848, 17.793], ["M6", 9.848, 20.493],
    ["M6", 9.848, 23.193], ["M6", 9.848, 25.893], ["M6", 9.848, 28.593], ["M6", 9.848, 31.293],
    ["M6", 9.848, 33.993], ["M6", 9.848, 36.693], ["M6", 9.848, 39.393], ["M6", 9.848, 42.093],
    ["M6", 9.848, 44.793], ["M6", 9.848, 47.493], ["M6", 9.848, 50.193], ["M6", 9.848, 52.893],
    ["M6", 9.848, 55.593], ["M6", 9.848, 58.293], ["M6", 9.848, 60.993], ["M6", 9.848, 63.693],
    ["M6", 9.848, 66.393], ["M6", 9.848, 69.093], ["M6", 9.848, 71.793], ["M6", 9.848, 74.493],
    ["M6", 9.848, 77.193], ["M6", 9.848, 79.893], ["M6", 9.848, 82.593], ["M6", 9.848, 85.293],
    ["M6", 9.848, 87.993], ["M6", 9.848, 90.693], ["M6", 9.848, 93.393], ["M6", 9.848, 96.093],
    ["M6", 9.848, 98.793], ["M6", 9.848, 101.493], ["M6", 24.148, 1.593], ["M6", 24.148, 4.293],
    ["M6", 24.148, 6.993], ["M6", 24.148, 9.693], ["M6", 24.148, 12.393], ["M6", 24.148, 15.093],
    ["M6", 24.148, 17.793], ["M6", 24.148, 20.493], ["M6", 24.148, 23.193], ["M6", 24.148, 25.893],
    ["M6", 24.148, 28.593], ["M6", 24.148, 31.293], ["M6", 24.148, 33.993], ["M6", 24.148, 36.693],
    ["M6", 24.148, 39.393], ["M6", 24.148, 42.093], ["M6", 24.148, 44.793], ["M6", 24.148, 47.493],
    ["M6", 24.148, 50.193], ["M6", 24.148, 52.893], ["M6", 24.148, 55.593], ["M6", 24.148, 58.293],
    ["M6", 24.148, 60.993], ["M6", 24.148, 63.693], ["M6", 24.148, 66.393], ["M6", 24.148, 69.093],
    ["M6", 24.148, 71.793], ["M6", 24.148, 74.493], ["M6", 24.148, 77.193], ["M6", 24.148, 79.893],
    ["M6", 24.148, 82.593], ["M6", 24.148, 85.293], ["M6", 24.148, 87.993], ["M6", 24.148, 90.693],
    ["M6", 24.148, 93.393], ["M6", 24.148, 96.093], ["M6", 24.148, 98.793], ["M6", 24.148, 101.493],
    ["M6", 38.088, 1.593], ["M6", 38.088, 4.293], ["M6", 38.088, 6.993], ["M6", 38.088, 9.693],
    ["M6", 38.088, 12.393], ["M6", 38.088, 15.093], ["M6", 38.088, 17.793], ["M6", 38.088, 20.493],
    ["M6", 38.088, 23.193], ["M6", 38.088, 25.893], ["M6", 38.088, 28.593], ["M6", 38.088, 31.293],
    ["M6", 38.088, 33.993], ["M6", 38.088, 36.693], ["M6", 38.088, 39.393], ["M6", 38.088, 42.093],
    ["M6", 38.088, 44.793], ["M6", 38.088, 47.493], ["M6", 38.088, 50.193], ["M6", 38.088, 52.893],
    ["M6", 38.088, 55.593], ["M6", 38.088, 58.293], ["M6", 38.088, 60.993], ["M6", 38.088, 63.693],
    ["M6", 38.088, 66.393], ["M6", 38.088, 69.093], ["M6", 38.088, 71.793], ["M6", 38.088, 74.493],
    ["M6", 38.088, 77.193], ["M6", 38.088, 79.893], ["M6", 38.088, 82.593], ["M6", 38.088, 85.293],
    ["M6", 38.088, 87.993], ["M6", 38.088, 90.693], ["M6", 38.088, 93.393], ["M6", 38.088, 96.093],
    ["M6", 38.088, 98.793], ["M6", 38.088, 101.493], ["M6", 52.028, 1.593], ["M6", 52.028, 4.293],
    ["M6", 52.028, 6.993], ["M6", 52.028, 9.693], ["M6", 52.028, 12.393], ["M6", 52.028, 15.093],
    ["M6", 52.028, 17.793], ["M6", 52.028, 20.493], ["M6", 52.028, 23.193], ["M6", 52.028, 25.893],
    ["M6", 52.028, 28.593], ["M6", 52.028, 31.293], ["M6", 52.028, 33.993], ["M6", 52.028, 36.693],
    ["M6", 52.028, 39.393], ["M6", 52.028, 42.093], ["M6", 52.028, 44.793], ["M6", 52.028, 47.493],
    ["M6", 52.028, 50.193], ["M6", 52.028, 52.893], ["M6", 52.028, 55.593], ["M6", 52.028, 58.293],
    ["M6", 52.028, 60.993], ["M6", 52.028, 63.693], ["M6", 52.028, 66.393], ["M6", 52.028, 69.093],
    ["M6", 52.028, 71.793], ["M6", 52.028, 74.493], ["M6", 52.028, 77.193], ["M6", 52.028, 79.893],
    ["M6", 52.028, 82.593], ["M6", 52.028, 85.293], ["M6", 52.028, 87.993], ["M6", 52.028, 90.693],
    ["M6", 52.028, 93.393], ["M6", 52.028, 96.093], ["M6", 52.028, 98.793], ["M6", 52.028, 101.493],
    ["M6", 65.968, 1.593], ["M6", 65.968, 4.293], ["M6", 65.968, 6.993], ["M6", 65.968, 9.693],
    ["M6", 65.968, 12.393], ["M6", 65.968, 15.093], ["M6", 65.968, 17.793], ["M6", 65.968, 20.493],
    ["M6", 65.968, 23.193], ["M6", 65.968, 25.893], ["M6", 65.968, 28.593], ["M6", 65.968, 31.293],
    ["M6", 65.968, 33.993], ["M6", 65.968, 36.693], ["M6", 65.968, 39.393], ["M6", 65.968, 42.093],
    ["M6", 65.968, 44.793], ["M6", 65.968, 47.493], ["M6", 65.968, 50.193], ["M6", 65.968, 52.893],
    ["M6", 65.968, 55.593], ["M6", 65.968, 58.293], ["M6", 65.968, 60.993], ["M6", 65.968, 63.693],
    ["M6", 65.968, 66.393], ["M6", 65.968, 69.093], ["M6", 65.968, 71.793], ["M6", 65.968, 74.493],
    ["M6", 65.968, 77.193], ["M6", 65.968, 79.893], ["M6", 65.968, 82.593], ["M6", 65.968, 85.293],
    ["M6", 65.968, 87.993], ["M6", 65.968, 90.693], ["M6", 65.968, 93.393], ["M6", 65.968, 96.093],
    ["M6", 65.968, 98.793], ["M6", 65.968, 101.493], ["M6", 79.908, 1.593], ["M6", 79.908, 4.293],
    ["M6", 79.908, 6.993], ["M6", 79.908, 9.693], ["M6", 79.908, 12.393], ["M6", 79.908, 15.093],
    ["M6", 79.908, 17.793], ["M6", 79.908, 20.493], ["M6", 79.908, 23.193], ["M6", 79.908, 25.893],
    ["M6", 79.908, 28.593], ["M6", 79.908, 31.293], ["M6", 79.908, 33.993], ["M6", 79.908, 36.693],
    ["M6", 79.908, 39.393], ["M6", 79.908, 42.093], ["M6", 79.908, 44.793], ["M6", 79.908, 47.493],
    ["M6", 79.908, 50.193], ["M6", 79.908, 52.893], ["M6", 79.908, 55.593], ["M6", 79.908, 58.293],
    ["M6", 79.908, 60.993], ["M6", 79.908, 63.693], ["M6", 79.908, 66.393], ["M6", 79.908, 69.093],
    ["M6", 79.908, 71.793], ["M6", 79.908, 74.493], ["M6", 79.908, 77.193], ["M6", 79.908, 79.893],
    ["M6", 79.908, 82.593], ["M6", 79.908, 85.293], ["M6", 79.908, 87.993], ["M6", 79.908, 90.693],
    ["M6", 79.908, 93.393], ["M6", 79.908, 96.093], ["M6", 79.908, 98.793], ["M6", 79.908, 101.493],
    ["M6", 94.208, 1.593], ["M6", 94.208, 4.293], ["M6", 94.208, 6.993], ["M6", 94.208, 9.693],
    ["M6", 94.208, 12.393], ["M6", 94.208, 15.093], ["M6", 94.208, 17.793], ["M6", 94.208, 20.493],
    ["M6", 94.208, 23.193], ["M6", 94.208, 25.893], ["M6", 94.208, 28.593], ["M6", 94.208, 31.293],
    ["M6", 94.208, 33.993], ["M6", 94.208, 36.693], ["M6", 94.208, 39.393], ["M6", 94.208, 42.093],
    ["M6", 94.208, 44.793], ["M6", 94.208, 47.493], ["M6", 94.208, 50.193], ["M6", 94.208, 52.893],
    ["M6", 94.208, 55.593], ["M6", 94.208, 58.293], ["M6", 94.208, 60.993], ["M6", 94.208, 63.693],
    ["M6", 94.208, 66.393], ["M6", 94.208, 69.093], ["M6", 94.208, 71.793], ["M6", 94.208, 74.493],
    ["M6", 94.208, 77.193], ["M6", 94.208, 79.893], ["M6", 94.208, 82.593], ["M6", 94.208, 85.293],
    ["M6", 94.208, 87.993], ["M6", 94.208, 90.693], ["M6", 94.208, 93.393], ["M6", 94.208, 96.093],
    ["M6", 94.208, 98.793], ["M6", 94.208, 101.493],
]
