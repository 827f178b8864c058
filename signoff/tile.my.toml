# ============================================================================
# tile.my.toml
# Tile feed points under the cluster straps, MY
# ============================================================================
# Written by scripts/feed_points.tcl (make feed-points) from the layouts.
[power]
sources.VDD = [
    ["M6", 9.848, 1.977], ["M6", 9.848, 4.677], ["M6", 9.848, 7.377], ["M6", 9.848, 10.077],
    ["M6", 9.848, 12.777], ["M6", 9.848, 15.477], ["M6", 9.848, 18.177], ["M6", 9.848, 20.877],
    ["M6", 9.848, 23.577], ["M6", 9.848, 26.277], ["M6", 9.848, 28.977], ["M6", 9.848, 31.677],
    ["M6", 9.848, 34.377], ["M6", 9.848, 37.077], ["M6", 9.848, 39.777], ["M6", 9.848, 42.477],
    ["M6", 9.848, 45.177], ["M6", 9.848, 47.877], ["M6", 9.848, 50.577], ["M6", 9.848, 53.277],
    ["M6", 9.848, 55.977], ["M6", 9.848, 58.677], ["M6", 9.848, 61.377], ["M6", 9.848, 64.077],
    ["M6", 9.848, 66.777], ["M6", 9.848, 69.477], ["M6", 9.848, 72.177], ["M6", 9.848, 74.877],
    ["M6", 9.848, 77.577], ["M6", 9.848, 80.277], ["M6", 9.848, 82.977], ["M6", 9.848, 85.677],
    ["M6", 9.848, 88.377], ["M6", 9.848, 91.077], ["M6", 9.848, 93.777], ["M6", 9.848, 96.477],
    ["M6", 9.848, 99.177], ["M6", 9.848, 101.877], ["M6", 24.148, 1.977], ["M6", 24.148, 4.677],
    ["M6", 24.148, 7.377], ["M6", 24.148, 10.077], ["M6", 24.148, 12.777], ["M6", 24.148, 15.477],
    ["M6", 24.148, 18.177], ["M6", 24.148, 20.877], ["M6", 24.148, 23.577], ["M6", 24.148, 26.277],
    ["M6", 24.148, 28.977], ["M6", 24.148, 31.677], ["M6", 24.148, 34.377], ["M6", 24.148, 37.077],
    ["M6", 24.148, 39.777], ["M6", 24.148, 42.477], ["M6", 24.148, 45.177], ["M6", 24.148, 47.877],
    ["M6", 24.148, 50.577], ["M6", 24.148, 53.277], ["M6", 24.148, 55.977], ["M6", 24.148, 58.677],
    ["M6", 24.148, 61.377], ["M6", 24.148, 64.077], ["M6", 24.148, 66.777], ["M6", 24.148, 69.477],
    ["M6", 24.148, 72.177], ["M6", 24.148, 74.877], ["M6", 24.148, 77.577], ["M6", 24.148, 80.277],
    ["M6", 24.148, 82.977], ["M6", 24.148, 85.677], ["M6", 24.148, 88.377], ["M6", 24.148, 91.077],
    ["M6", 24.148, 93.777], ["M6", 24.148, 96.477], ["M6", 24.148, 99.177], ["M6", 24.148, 101.877],
    ["M6", 38.088, 1.977], ["M6", 38.088, 4.677], ["M6", 38.088, 7.377], ["M6", 38.088, 10.077],
    ["M6", 38.088, 12.777], ["M6", 38.088, 15.477], ["M6", 38.088, 18.177], ["M6", 38.088, 20.877],
    ["M6", 38.088, 23.577], ["M6", 38.088, 26.277], ["M6", 38.088, 28.977], ["M6", 38.088, 31.677],
    ["M6", 38.088, 34.377], ["M6", 38.088, 37.077], ["M6", 38.088, 39.777], ["M6", 38.088, 42.477],
    ["M6", 38.088, 45.177], ["M6", 38.088, 47.877], ["M6", 38.088, 50.577], ["M6", 38.088, 53.277],
    ["M6", 38.088, 55.977], ["M6", 38.088, 58.677], ["M6", 38.088, 61.377], ["M6", 38.088, 64.077],
    ["M6", 38.088, 66.777], ["M6", 38.088, 69.477], ["M6", 38.088, 72.177], ["M6", 38.088, 74.877],
    ["M6", 38.088, 77.577], ["M6", 38.088, 80.277], ["M6", 38.088, 82.977], ["M6", 38.088, 85.677],
    ["M6", 38.088, 88.377], ["M6", 38.088, 91.077], ["M6", 38.088, 93.777], ["M6", 38.088, 96.477],
    ["M6", 38.088, 99.177], ["M6", 38.088, 101.877], ["M6", 52.028, 1.977], ["M6", 52.028, 4.677],
    ["M6", 52.028, 7.377], ["M6", 52.028, 10.077], ["M6", 52.028, 12.777], ["M6", 52.028, 15.477],
    ["M6", 52.028, 18.177], ["M6", 52.028, 20.877], ["M6", 52.028, 23.577], ["M6", 52.028, 26.277],
    ["M6", 52.028, 28.977], ["M6", 52.028, 31.677], ["M6", 52.028, 34.377], ["M6", 52.028, 37.077],
    ["M6", 52.028, 39.777], ["M6", 52.028, 42.477], ["M6", 52.028, 45.177], ["M6", 52.028, 47.877],
    ["M6", 52.028, 50.577], ["M6", 52.028, 53.277], ["M6", 52.028, 55.977], ["M6", 52.028, 58.677],
    ["M6", 52.028, 61.377], ["M6", 52.028, 64.077], ["M6", 52.028, 66.777], ["M6", 52.028, 69.477],
    ["M6", 52.028, 72.177], ["M6", 52.028, 74.877], ["M6", 52.028, 77.577], ["M6", 52.028, 80.277],
    ["M6", 52.028, 82.977], ["M6", 52.028, 85.677], ["M6", 52.028, 88.377], ["M6", 52.028, 91.077],
    ["M6", 52.028, 93.777], ["M6", 52.028, 96.477], ["M6", 52.028, 99.177], ["M6", 52.028, 101.877],
    ["M6", 65.968, 1.977], ["M6", 65.968, 4.677], ["M6", 65.968, 7.377], ["M6", 65.968, 10.077],
    ["M6", 65.968, 12.777], ["M6", 65.968, 15.477], ["M6", 65.968, 18.177], ["M6", 65.968, 20.877],
    ["M6", 65.968, 23.577], ["M6", 65.968, 26.277], ["M6", 65.968, 28.977], ["M6", 65.968, 31.677],
    ["M6", 65.968, 34.377], ["M6", 65.968, 37.077], ["M6", 65.968, 39.777], ["M6", 65.968, 42.477],
    ["M6", 65.968, 45.177], ["M6", 65.968, 47.877], ["M6", 65.968, 50.577], ["M6", 65.968, 53.277],
    ["M6", 65.968, 55.977], ["M6", 65.968, 58.677], ["M6", 65.968, 61.377], ["M6", 65.968, 64.077],
    ["M6", 65.968, 66.777], ["M6", 65.968, 69.477], ["M6", 65.968, 72.177], ["M6", 65.968, 74.877],
    ["M6", 65.968, 77.577], ["M6", 65.968, 80.277], ["M6", 65.968, 82.977], ["M6", 65.968, 85.677],
    ["M6", 65.968, 88.377], ["M6", 65.968, 91.077], ["M6", 65.968, 93.777], ["M6", 65.968, 96.477],
    ["M6", 65.968, 99.177], ["M6", 65.968, 101.877], ["M6", 79.908, 1.977], ["M6", 79.908, 4.677],
    ["M6", 79.908, 7.377], ["M6", 79.908, 10.077], ["M6", 79.908, 12.777], ["M6", 79.908, 15.477],
    ["M6", 79.908, 18.177], ["M6", 79.908, 20.877], ["M6", 79.908, 23.577], ["M6", 79.908, 26.277],
    ["M6", 79.908, 28.977], ["M6", 79.908, 31.677], ["M6", 79.908, 34.377], ["M6", 79.908, 37.077],
    ["M6", 79.908, 39.777], ["M6", 79.908, 42.477], ["M6", 79.908, 45.177], ["M6", 79.908, 47.877],
    ["M6", 79.908, 50.577], ["M6", 79.908, 53.277], ["M6", 79.908, 55.977], ["M6", 79.908, 58.677],
    ["M6", 79.908, 61.377], ["M6", 79.908, 64.077], ["M6", 79.908, 66.777], ["M6", 79.908, 69.477],
    ["M6", 79.908, 72.177], ["M6", 79.908, 74.877], ["M6", 79.908, 77.577], ["M6", 79.908, 80.277],
    ["M6", 79.908, 82.977], ["M6", 79.908, 85.677], ["M6", 79.908, 88.377], ["M6", 79.908, 91.077],
    ["M6", 79.908, 93.777], ["M6", 79.908, 96.477], ["M6", 79.908, 99.177], ["M6", 79.908, 101.877],
    ["M6", 94.208, 1.977], ["M6", 94.208, 4.677], ["M6", 94.208, 7.377], ["M6", 94.208, 10.077],
    ["M6", 94.208, 12.777], ["M6", 94.208, 15.477], ["M6", 94.208, 18.177], ["M6", 94.208, 20.877],
    ["M6", 94.208, 23.577], ["M6", 94.208, 26.277], ["M6", 94.208, 28.977], ["M6", 94.208, 31.677],
    ["M6", 94.208, 34.377], ["M6", 94.208, 37.077], ["M6", 94.208, 39.777], ["M6", 94.208, 42.477],
    ["M6", 94.208, 45.177], ["M6", 94.208, 47.877], ["M6", 94.208, 50.577], ["M6", 94.208, 53.277],
    ["M6", 94.208, 55.977], ["M6", 94.208, 58.677], ["M6", 94.208, 61.377], ["M6", 94.208, 64.077],
    ["M6", 94.208, 66.777], ["M6", 94.208, 69.477], ["M6", 94.208, 72.177], ["M6", 94.208, 74.877],
    ["M6", 94.208, 77.577], ["M6", 94.208, 80.277], ["M6", 94.208, 82.977], ["M6", 94.208, 85.677],
    ["M6", 94.208, 88.377], ["M6", 94.208, 91.077], ["M6", 94.208, 93.777], ["M6", 94.208, 96.477],
    ["M6", 94.208, 99.177], ["M6", 94.208, 101.877],
]
sources.VSS = [
    ["M6", 10.552, 1.593], ["M6", 10.552, 4.293], ["M6", 10.552, 6.993], ["M6", 10.552, 9.693],
    ["M6", 10.552, 12.393], ["M6", 10.552, 15.093], ["M6", 10.552, 17.793], ["M6", 10.552, 20.493],
    ["M6", 10.552, 23.193], ["M6", 10.552, 25.893], ["M6", 10.552, 28.593], ["M6", 10.552, 31.293],
    ["M6", 10.552, 33.993], ["M6", 10.552, 36.693], ["M6", 10.552, 39.393], ["M6", 10.552, 42.093],
    ["M6", 10.552, 44.793], ["M6", 10.552, 47.493], ["M6", 10.552, 50.193], ["M6", 10.552, 52.893],
    ["M6", 10.552, 55.593], ["M6", 10.552, 58.293], ["M6", 10.552, 60.993], ["M6", 10.552, 63.693],
    ["M6", 10.552, 66.393], ["M6", 10.552, 69.093], ["M6", 10.552, 71.793], ["M6", 10.552, 74.493],
    ["M6", 10.552, 77.193], ["M6", 10.552, 79.893], ["M6", 10.552, 82.593], ["M6", 10.552, 85.293],
    ["M6", 10.552, 87.993], ["M6", 10.552, 90.693], ["M6", 10.552, 93.393], ["M6", 10.552, 96.093],
    ["M6", 10.552, 98.793], ["M6", 10.552, 101.493], ["M6", 24.852, 1.593], ["M6", 24.852, 4.293],
    ["M6", 24.852, 6.993], ["M6", 24.852, 9.693], ["M6", 24.852, 12.393], ["M6", 24.852, 15.093],
    ["M6", 24.852, 17.793], ["M6", 24.852, 20.493], ["M6", 24.852, 23.193], ["M6", 24.852, 25.893],
    ["M6", 24.852, 28.593], ["M6", 24.852, 31.293], ["M6", 24.852, 33.993], ["M6", 24.852, 36.693],
    ["M6", 24.852, 39.393], ["M6", 24.852, 42.093], ["M6", 24.852, 44.793], ["M6", 24.852, 47.493],
    ["M6", 24.852, 50.193], ["M6", 24.852, 52.893], ["M6", 24.852, 55.593], ["M6", 24.852, 58.293],
    ["M6", 24.852, 60.993], ["M6", 24.852, 63.693], ["M6", 24.852, 66.393], ["M6", 24.852, 69.093],
    ["M6", 24.852, 71.793], ["M6", 24.852, 74.493], ["M6", 24.852, 77.193], ["M6", 24.852, 79.893],
    ["M6", 24.852, 82.593], ["M6", 24.852, 85.293], ["M6", 24.852, 87.993], ["M6", 24.852, 90.693],
    ["M6", 24.852, 93.393], ["M6", 24.852, 96.093], ["M6", 24.852, 98.793], ["M6", 24.852, 101.493],
    ["M6", 38.792, 1.593], ["M6", 38.792, 4.293], ["M6", 38.792, 6.993], ["M6", 38.792, 9.693],
    ["M6", 38.792, 12.393], ["M6", 38.792, 15.093], ["M6", 38.792, 17.793], ["M6", 38.792, 20.493],
    ["M6", 38.792, 23.193], ["M6", 38.792, 25.893], ["M6", 38.792, 28.593], ["M6", 38.792, 31.293],
    ["M6", 38.792, 33.993], ["M6", 38.792, 36.693], ["M6", 38.792, 39.393], ["M6", 38.792, 42.093],
    ["M6", 38.792, 44.793], ["M6", 38.792, 47.493], ["M6", 38.792, 50.193], ["M6", 38.792, 52.893],
    ["M6", 38.792, 55.593], ["M6", 38.792, 58.293], ["M6", 38.792, 60.993], ["M6", 38.792, 63.693],
    ["M6", 38.792, 66.393], ["M6", 38.792, 69.093], ["M6", 38.792, 71.793], ["M6", 38.792, 74.493],
    ["M6", 38.792, 77.193], ["M6", 38.792, 79.893], ["M6", 38.792, 82.593], ["M6", 38.792, 85.293],
    ["M6", 38.792, 87.993], ["M6", 38.792, 90.693], ["M6", 38.792, 93.393], ["M6", 38.792, 96.093],
    ["M6", 38.792, 98.793], ["M6", 38.792, 101.493], ["M6", 52.732, 1.593], ["M6", 52.732, 4.293],
    ["M6", 52.732, 6.993], ["M6", 52.732, 9.693], ["M6", 52.732, 12.393], ["M6", 52.732, 15.093],
    ["M6", 52.732, 17.793], ["M6", 52.732, 20.493], ["M6", 52.732, 23.193], ["M6", 52.732, 25.893],
    ["M6", 52.732, 28.593], ["M6", 52.732, 31.293], ["M6", 52.732, 33.993], ["M6", 52.732, 36.693],
    ["M6", 52.732, 39.393], ["M6", 52.732, 42.093], ["M6", 52.732, 44.793], ["M6", 52.732, 47.493],
    ["M6", 52.732, 50.193], ["M6", 52.732, 52.893], ["M6", 52.732, 55.593], ["M6", 52.732, 58.293],
    ["M6", 52.732, 60.993], ["M6", 52.732, 63.693], ["M6", 52.732, 66.393], ["M6", 52.732, 69.093],
    ["M6", 52.732, 71.793], ["M6", 52.732, 74.493], ["M6", 52.732, 77.193], ["M6", 52.732, 79.893],
    ["M6", 52.732, 82.593], ["M6", 52.732, 85.293], ["M6", 52.732, 87.993], ["M6", 52.732, 90.693],
    ["M6", 52.732, 93.393], ["M6", 52.732, 96.093], ["M6", 52.732, 98.793], ["M6", 52.732, 101.493],
    ["M6", 66.672, 1.593], ["M6", 66.672, 4.293], ["M6", 66.672, 6.993], ["M6", 66.672, 9.693],
    ["M6", 66.672, 12.393], ["M6", 66.672, 15.093], ["M6", 66.672, 17.793], ["M6", 66.672, 20.493],
    ["M6", 66.672, 23.193], ["M6", 66.672, 25.893], ["M6", 66.672, 28.593], ["M6", 66.672, 31.293],
    ["M6", 66.672, 33.993], ["M6", 66.672, 36.693], ["M6", 66.672, 39.393], ["M6", 66.672, 42.093],
    ["M6", 66.672, 44.793], ["M6", 66.672, 47.493], ["M6", 66.672, 50.193], ["M6", 66.672, 52.893],
    ["M6", 66.672, 55.593], ["M6", 66.672, 58.293], ["M6", 66.672, 60.993], ["M6", 66.672, 63.693],
    ["M6", 66.672, 66.393], ["M6", 66.672, 69.093], ["M6", 66.672, 71.793], ["M6", 66.672, 74.493],
    ["M6", 66.672, 77.193], ["M6", 66.672, 79.893], ["M6", 66.672, 82.593], ["M6", 66.672, 85.293],
    ["M6", 66.672, 87.993], ["M6", 66.672, 90.693], ["M6", 66.672, 93.393], ["M6", 66.672, 96.093],
    ["M6", 66.672, 98.793], ["M6", 66.672, 101.493], ["M6", 80.612, 1.593], ["M6", 80.612, 4.293],
    ["M6", 80.612, 6.993], ["M6", 80.612, 9.693], ["M6", 80.612, 12.393], ["M6", 80.612, 15.093],
    ["M6", 80.612, 17.793], ["M6", 80.612, 20.493], ["M6", 80.612, 23.193], ["M6", 80.612, 25.893],
    ["M6", 80.612, 28.593], ["M6", 80.612, 31.293], ["M6", 80.612, 33.993], ["M6", 80.612, 36.693],
    ["M6", 80.612, 39.393], ["M6", 80.612, 42.093], ["M6", 80.612, 44.793], ["M6", 80.612, 47.493],
    ["M6", 80.612, 50.193], ["M6", 80.612, 52.893], ["M6", 80.612, 55.593], ["M6", 80.612, 58.293],
    ["M6", 80.612, 60.993], ["M6", 80.612, 63.693], ["M6", 80.612, 66.393], ["M6", 80.612, 69.093],
    ["M6", 80.612, 71.793], ["M6", 80.612, 74.493], ["M6", 80.612, 77.193], ["M6", 80.612, 79.893],
    ["M6", 80.612, 82.593], ["M6", 80.612, 85.293], ["M6", 80.612, 87.993], ["M6", 80.612, 90.693],
    ["M6", 80.612, 93.393], ["M6", 80.612, 96.093], ["M6", 80.612, 98.793], ["M6", 80.612, 101.493],
    ["M6", 94.912, 1.593], ["M6", 94.912, 4.293], ["M6", 94.912, 6.993], ["M6", 94.912, 9.693],
    ["M6", 94.912, 12.393], ["M6", 94.912, 15.093], ["M6", 94.912, 17.793], ["M6", 94.912, 20.493],
    ["M6", 94.912, 23.193], ["M6", 94.912, 25.893], ["M6", 94.912, 28.593], ["M6", 94.912, 31.293],
    ["M6", 94.912, 33.993], ["M6", 94.912, 36.693], ["M6", 94.912, 39.393], ["M6", 94.912, 42.093],
    ["M6", 94.912, 44.793], ["M6", 94.912, 47.493], ["M6", 94.912, 50.193], ["M6", 94.912, 52.893],
    ["M6", 94.912, 55.593], ["M6", 94.912, 58.293], ["M6", 94.912, 60.993], ["M6", 94.912, 63.693],
    ["M6", 94.912, 66.393], ["M6", 94.912, 69.093], ["M6", 94.912, 71.793], ["M6", 94.912, 74.493],
    ["M6", 94.912, 77.193], ["M6", 94.912, 79.893], ["M6", 94.912, 82.593], ["M6", 94.912, 85.293],
    ["M6", 94.912, 87.993], ["M6", 94.912, 90.693], ["M6", 94.912, 93.393], ["M6", 94.912, 96.093],
    ["M6", 94.912, 98.793], ["M6", 94.912, 101.493],
]
