# ============================================================================
# tile.my.toml
# Tile feed points under the cluster straps, MY placement
# ============================================================================
# The MY tile is mirrored, so in its own coordinates each cluster M7 pair
# has VDD 0.352 um toward the spine and VSS as far away from it. Points
# lie where those straps cross the tile's M6 straps of the same net.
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
    ["M6", 24.148, 1.977], ["M6", 24.148, 4.677], ["M6", 24.148, 7.377], ["M6", 24.148, 10.077],
    ["M6", 24.148, 12.777], ["M6", 24.148, 15.477], ["M6", 24.148, 18.177], ["M6", 24.148, 20.877],
    ["M6", 24.148, 23.577], ["M6", 24.148, 26.277], ["M6", 24.148, 28.977], ["M6", 24.148, 31.677],
    ["M6", 24.148, 34.377], ["M6", 24.148, 37.077], ["M6", 24.148, 39.777], ["M6", 24.148, 42.477],
    ["M6", 24.148, 45.177], ["M6", 24.148, 47.877], ["M6", 24.148, 50.577], ["M6", 24.148, 53.277],
    ["M6", 24.148, 55.977], ["M6", 24.148, 58.677], ["M6", 24.148, 61.377], ["M6", 24.148, 64.077],
    ["M6", 24.148, 66.777], ["M6", 24.148, 69.477], ["M6", 24.148, 72.177], ["M6", 24.148, 74.877],
    ["M6", 24.148, 77.577], ["M6", 24.148, 80.277], ["M6", 24.148, 82.977], ["M6", 24.148, 85.677],
    ["M6", 24.148, 88.377], ["M6", 24.148, 91.077], ["M6", 24.148, 93.777], ["M6", 24.148, 96.477],
    ["M6", 37.648, 1.977], ["M6", 37.648, 4.677], ["M6", 37.648, 7.377], ["M6", 37.648, 10.077],
    ["M6", 37.648, 12.777], ["M6", 37.648, 15.477], ["M6", 37.648, 18.177], ["M6", 37.648, 20.877],
    ["M6", 37.648, 23.577], ["M6", 37.648, 26.277], ["M6", 37.648, 28.977], ["M6", 37.648, 31.677],
    ["M6", 37.648, 34.377], ["M6", 37.648, 37.077], ["M6", 37.648, 39.777], ["M6", 37.648, 42.477],
    ["M6", 37.648, 45.177], ["M6", 37.648, 47.877], ["M6", 37.648, 50.577], ["M6", 37.648, 53.277],
    ["M6", 37.648, 55.977], ["M6", 37.648, 58.677], ["M6", 37.648, 61.377], ["M6", 37.648, 64.077],
    ["M6", 37.648, 66.777], ["M6", 37.648, 69.477], ["M6", 37.648, 72.177], ["M6", 37.648, 74.877],
    ["M6", 37.648, 77.577], ["M6", 37.648, 80.277], ["M6", 37.648, 82.977], ["M6", 37.648, 85.677],
    ["M6", 37.648, 88.377], ["M6", 37.648, 91.077], ["M6", 37.648, 93.777], ["M6", 37.648, 96.477],
    ["M6", 49.648, 1.977], ["M6", 49.648, 4.677], ["M6", 49.648, 7.377], ["M6", 49.648, 10.077],
    ["M6", 49.648, 12.777], ["M6", 49.648, 15.477], ["M6", 49.648, 18.177], ["M6", 49.648, 20.877],
    ["M6", 49.648, 23.577], ["M6", 49.648, 26.277], ["M6", 49.648, 28.977], ["M6", 49.648, 31.677],
    ["M6", 49.648, 34.377], ["M6", 49.648, 37.077], ["M6", 49.648, 39.777], ["M6", 49.648, 42.477],
    ["M6", 49.648, 45.177], ["M6", 49.648, 47.877], ["M6", 49.648, 50.577], ["M6", 49.648, 53.277],
    ["M6", 49.648, 55.977], ["M6", 49.648, 58.677], ["M6", 49.648, 61.377], ["M6", 49.648, 64.077],
    ["M6", 49.648, 66.777], ["M6", 49.648, 69.477], ["M6", 49.648, 72.177], ["M6", 49.648, 74.877],
    ["M6", 49.648, 77.577], ["M6", 49.648, 80.277], ["M6", 49.648, 82.977], ["M6", 49.648, 85.677],
    ["M6", 49.648, 88.377], ["M6", 49.648, 91.077], ["M6", 49.648, 93.777], ["M6", 49.648, 96.477],
    ["M6", 61.648, 1.977], ["M6", 61.648, 4.677], ["M6", 61.648, 7.377], ["M6", 61.648, 10.077],
    ["M6", 61.648, 12.777], ["M6", 61.648, 15.477], ["M6", 61.648, 18.177], ["M6", 61.648, 20.877],
    ["M6", 61.648, 23.577], ["M6", 61.648, 26.277], ["M6", 61.648, 28.977], ["M6", 61.648, 31.677],
    ["M6", 61.648, 34.377], ["M6", 61.648, 37.077], ["M6", 61.648, 39.777], ["M6", 61.648, 42.477],
    ["M6", 61.648, 45.177], ["M6", 61.648, 47.877], ["M6", 61.648, 50.577], ["M6", 61.648, 53.277],
    ["M6", 61.648, 55.977], ["M6", 61.648, 58.677], ["M6", 61.648, 61.377], ["M6", 61.648, 64.077],
    ["M6", 61.648, 66.777], ["M6", 61.648, 69.477], ["M6", 61.648, 72.177], ["M6", 61.648, 74.877],
    ["M6", 61.648, 77.577], ["M6", 61.648, 80.277], ["M6", 61.648, 82.977], ["M6", 61.648, 85.677],
    ["M6", 61.648, 88.377], ["M6", 61.648, 91.077], ["M6", 61.648, 93.777], ["M6", 61.648, 96.477],
    ["M6", 75.148, 1.977], ["M6", 75.148, 4.677], ["M6", 75.148, 7.377], ["M6", 75.148, 10.077],
    ["M6", 75.148, 12.777], ["M6", 75.148, 15.477], ["M6", 75.148, 18.177], ["M6", 75.148, 20.877],
    ["M6", 75.148, 23.577], ["M6", 75.148, 26.277], ["M6", 75.148, 28.977], ["M6", 75.148, 31.677],
    ["M6", 75.148, 34.377], ["M6", 75.148, 37.077], ["M6", 75.148, 39.777], ["M6", 75.148, 42.477],
    ["M6", 75.148, 45.177], ["M6", 75.148, 47.877], ["M6", 75.148, 50.577], ["M6", 75.148, 53.277],
    ["M6", 75.148, 55.977], ["M6", 75.148, 58.677], ["M6", 75.148, 61.377], ["M6", 75.148, 64.077],
    ["M6", 75.148, 66.777], ["M6", 75.148, 69.477], ["M6", 75.148, 72.177], ["M6", 75.148, 74.877],
    ["M6", 75.148, 77.577], ["M6", 75.148, 80.277], ["M6", 75.148, 82.977], ["M6", 75.148, 85.677],
    ["M6", 75.148, 88.377], ["M6", 75.148, 91.077], ["M6", 75.148, 93.777], ["M6", 75.148, 96.477],
    ["M6", 89.448, 1.977], ["M6", 89.448, 4.677], ["M6", 89.448, 7.377], ["M6", 89.448, 10.077],
    ["M6", 89.448, 12.777], ["M6", 89.448, 15.477], ["M6", 89.448, 18.177], ["M6", 89.448, 20.877],
    ["M6", 89.448, 23.577], ["M6", 89.448, 26.277], ["M6", 89.448, 28.977], ["M6", 89.448, 31.677],
    ["M6", 89.448, 34.377], ["M6", 89.448, 37.077], ["M6", 89.448, 39.777], ["M6", 89.448, 42.477],
    ["M6", 89.448, 45.177], ["M6", 89.448, 47.877], ["M6", 89.448, 50.577], ["M6", 89.448, 53.277],
    ["M6", 89.448, 55.977], ["M6", 89.448, 58.677], ["M6", 89.448, 61.377], ["M6", 89.448, 64.077],
    ["M6", 89.448, 66.777], ["M6", 89.448, 69.477], ["M6", 89.448, 72.177], ["M6", 89.448, 74.877],
    ["M6", 89.448, 77.577], ["M6", 89.448, 80.277], ["M6", 89.448, 82.977], ["M6", 89.448, 85.677],
    ["M6", 89.448, 88.377], ["M6", 89.448, 91.077], ["M6", 89.448, 93.777], ["M6", 89.448, 96.477],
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
    ["M6", 10.552, 98.793], ["M6", 24.852, 1.593], ["M6", 24.852, 4.293], ["M6", 24.852, 6.993],
    ["M6", 24.852, 9.693], ["M6", 24.852, 12.393], ["M6", 24.852, 15.093], ["M6", 24.852, 17.793],
    ["M6", 24.852, 20.493], ["M6", 24.852, 23.193], ["M6", 24.852, 25.893], ["M6", 24.852, 28.593],
    ["M6", 24.852, 31.293], ["M6", 24.852, 33.993], ["M6", 24.852, 36.693], ["M6", 24.852, 39.393],
    ["M6", 24.852, 42.093], ["M6", 24.852, 44.793], ["M6", 24.852, 47.493], ["M6", 24.852, 50.193],
    ["M6", 24.852, 52.893], ["M6", 24.852, 55.593], ["M6", 24.852, 58.293], ["M6", 24.852, 60.993],
    ["M6", 24.852, 63.693], ["M6", 24.852, 66.393], ["M6", 24.852, 69.093], ["M6", 24.852, 71.793],
    ["M6", 24.852, 74.493], ["M6", 24.852, 77.193], ["M6", 24.852, 79.893], ["M6", 24.852, 82.593],
    ["M6", 24.852, 85.293], ["M6", 24.852, 87.993], ["M6", 24.852, 90.693], ["M6", 24.852, 93.393],
    ["M6", 24.852, 96.093], ["M6", 24.852, 98.793], ["M6", 38.352, 1.593], ["M6", 38.352, 4.293],
    ["M6", 38.352, 6.993], ["M6", 38.352, 9.693], ["M6", 38.352, 12.393], ["M6", 38.352, 15.093],
    ["M6", 38.352, 17.793], ["M6", 38.352, 20.493], ["M6", 38.352, 23.193], ["M6", 38.352, 25.893],
    ["M6", 38.352, 28.593], ["M6", 38.352, 31.293], ["M6", 38.352, 33.993], ["M6", 38.352, 36.693],
    ["M6", 38.352, 39.393], ["M6", 38.352, 42.093], ["M6", 38.352, 44.793], ["M6", 38.352, 47.493],
    ["M6", 38.352, 50.193], ["M6", 38.352, 52.893], ["M6", 38.352, 55.593], ["M6", 38.352, 58.293],
    ["M6", 38.352, 60.993], ["M6", 38.352, 63.693], ["M6", 38.352, 66.393], ["M6", 38.352, 69.093],
    ["M6", 38.352, 71.793], ["M6", 38.352, 74.493], ["M6", 38.352, 77.193], ["M6", 38.352, 79.893],
    ["M6", 38.352, 82.593], ["M6", 38.352, 85.293], ["M6", 38.352, 87.993], ["M6", 38.352, 90.693],
    ["M6", 38.352, 93.393], ["M6", 38.352, 96.093], ["M6", 38.352, 98.793], ["M6", 50.352, 1.593],
    ["M6", 50.352, 4.293], ["M6", 50.352, 6.993], ["M6", 50.352, 9.693], ["M6", 50.352, 12.393],
    ["M6", 50.352, 15.093], ["M6", 50.352, 17.793], ["M6", 50.352, 20.493], ["M6", 50.352, 23.193],
    ["M6", 50.352, 25.893], ["M6", 50.352, 28.593], ["M6", 50.352, 31.293], ["M6", 50.352, 33.993],
    ["M6", 50.352, 36.693], ["M6", 50.352, 39.393], ["M6", 50.352, 42.093], ["M6", 50.352, 44.793],
    ["M6", 50.352, 47.493], ["M6", 50.352, 50.193], ["M6", 50.352, 52.893], ["M6", 50.352, 55.593],
    ["M6", 50.352, 58.293], ["M6", 50.352, 60.993], ["M6", 50.352, 63.693], ["M6", 50.352, 66.393],
    ["M6", 50.352, 69.093], ["M6", 50.352, 71.793], ["M6", 50.352, 74.493], ["M6", 50.352, 77.193],
    ["M6", 50.352, 79.893], ["M6", 50.352, 82.593], ["M6", 50.352, 85.293], ["M6", 50.352, 87.993],
    ["M6", 50.352, 90.693], ["M6", 50.352, 93.393], ["M6", 50.352, 96.093], ["M6", 50.352, 98.793],
    ["M6", 62.352, 1.593], ["M6", 62.352, 4.293], ["M6", 62.352, 6.993], ["M6", 62.352, 9.693],
    ["M6", 62.352, 12.393], ["M6", 62.352, 15.093], ["M6", 62.352, 17.793], ["M6", 62.352, 20.493],
    ["M6", 62.352, 23.193], ["M6", 62.352, 25.893], ["M6", 62.352, 28.593], ["M6", 62.352, 31.293],
    ["M6", 62.352, 33.993], ["M6", 62.352, 36.693], ["M6", 62.352, 39.393], ["M6", 62.352, 42.093],
    ["M6", 62.352, 44.793], ["M6", 62.352, 47.493], ["M6", 62.352, 50.193], ["M6", 62.352, 52.893],
    ["M6", 62.352, 55.593], ["M6", 62.352, 58.293], ["M6", 62.352, 60.993], ["M6", 62.352, 63.693],
    ["M6", 62.352, 66.393], ["M6", 62.352, 69.093], ["M6", 62.352, 71.793], ["M6", 62.352, 74.493],
    ["M6", 62.352, 77.193], ["M6", 62.352, 79.893], ["M6", 62.352, 82.593], ["M6", 62.352, 85.293],
    ["M6", 62.352, 87.993], ["M6", 62.352, 90.693], ["M6", 62.352, 93.393], ["M6", 62.352, 96.093],
    ["M6", 62.352, 98.793], ["M6", 75.852, 1.593], ["M6", 75.852, 4.293], ["M6", 75.852, 6.993],
    ["M6", 75.852, 9.693], ["M6", 75.852, 12.393], ["M6", 75.852, 15.093], ["M6", 75.852, 17.793],
    ["M6", 75.852, 20.493], ["M6", 75.852, 23.193], ["M6", 75.852, 25.893], ["M6", 75.852, 28.593],
    ["M6", 75.852, 31.293], ["M6", 75.852, 33.993], ["M6", 75.852, 36.693], ["M6", 75.852, 39.393],
    ["M6", 75.852, 42.093], ["M6", 75.852, 44.793], ["M6", 75.852, 47.493], ["M6", 75.852, 50.193],
    ["M6", 75.852, 52.893], ["M6", 75.852, 55.593], ["M6", 75.852, 58.293], ["M6", 75.852, 60.993],
    ["M6", 75.852, 63.693], ["M6", 75.852, 66.393], ["M6", 75.852, 69.093], ["M6", 75.852, 71.793],
    ["M6", 75.852, 74.493], ["M6", 75.852, 77.193], ["M6", 75.852, 79.893], ["M6", 75.852, 82.593],
    ["M6", 75.852, 85.293], ["M6", 75.852, 87.993], ["M6", 75.852, 90.693], ["M6", 75.852, 93.393],
    ["M6", 75.852, 96.093], ["M6", 75.852, 98.793], ["M6", 90.152, 1.593], ["M6", 90.152, 4.293],
    ["M6", 90.152, 6.993], ["M6", 90.152, 9.693], ["M6", 90.152, 12.393], ["M6", 90.152, 15.093],
    ["M6", 90.152, 17.793], ["M6", 90.152, 20.493], ["M6", 90.152, 23.193], ["M6", 90.152, 25.893],
    ["M6", 90.152, 28.593], ["M6", 90.152, 31.293], ["M6", 90.152, 33.993], ["M6", 90.152, 36.693],
    ["M6", 90.152, 39.393], ["M6", 90.152, 42.093], ["M6", 90.152, 44.793], ["M6", 90.152, 47.493],
    ["M6", 90.152, 50.193], ["M6", 90.152, 52.893], ["M6", 90.152, 55.593], ["M6", 90.152, 58.293],
    ["M6", 90.152, 60.993], ["M6", 90.152, 63.693], ["M6", 90.152, 66.393], ["M6", 90.152, 69.093],
    ["M6", 90.152, 71.793], ["M6", 90.152, 74.493], ["M6", 90.152, 77.193], ["M6", 90.152, 79.893],
    ["M6", 90.152, 82.593], ["M6", 90.152, 85.293], ["M6", 90.152, 87.993], ["M6", 90.152, 90.693],
    ["M6", 90.152, 93.393], ["M6", 90.152, 96.093], ["M6", 90.152, 98.793],
]
