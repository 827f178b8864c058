# ============================================================================
# tile.r0.toml
# Tile feed points under the cluster straps, R0 placement
# ============================================================================
# Each cluster M7 pair is centred on its offset from the spine edge, with
# VSS 0.352 um toward the spine and VDD as far away from it. Points lie
# where those straps cross the tile's M6 straps of the same net.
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
    ["M6", 24.852, 1.977], ["M6", 24.852, 4.677], ["M6", 24.852, 7.377], ["M6", 24.852, 10.077],
    ["M6", 24.852, 12.777], ["M6", 24.852, 15.477], ["M6", 24.852, 18.177], ["M6", 24.852, 20.877],
    ["M6", 24.852, 23.577], ["M6", 24.852, 26.277], ["M6", 24.852, 28.977], ["M6", 24.852, 31.677],
    ["M6", 24.852, 34.377], ["M6", 24.852, 37.077], ["M6", 24.852, 39.777], ["M6", 24.852, 42.477],
    ["M6", 24.852, 45.177], ["M6", 24.852, 47.877], ["M6", 24.852, 50.577], ["M6", 24.852, 53.277],
    ["M6", 24.852, 55.977], ["M6", 24.852, 58.677], ["M6", 24.852, 61.377], ["M6", 24.852, 64.077],
    ["M6", 24.852, 66.777], ["M6", 24.852, 69.477], ["M6", 24.852, 72.177], ["M6", 24.852, 74.877],
    ["M6", 24.852, 77.577], ["M6", 24.852, 80.277], ["M6", 24.852, 82.977], ["M6", 24.852, 85.677],
    ["M6", 24.852, 88.377], ["M6", 24.852, 91.077], ["M6", 24.852, 93.777], ["M6", 24.852, 96.477],
    ["M6", 38.352, 1.977], ["M6", 38.352, 4.677], ["M6", 38.352, 7.377], ["M6", 38.352, 10.077],
    ["M6", 38.352, 12.777], ["M6", 38.352, 15.477], ["M6", 38.352, 18.177], ["M6", 38.352, 20.877],
    ["M6", 38.352, 23.577], ["M6", 38.352, 26.277], ["M6", 38.352, 28.977], ["M6", 38.352, 31.677],
    ["M6", 38.352, 34.377], ["M6", 38.352, 37.077], ["M6", 38.352, 39.777], ["M6", 38.352, 42.477],
    ["M6", 38.352, 45.177], ["M6", 38.352, 47.877], ["M6", 38.352, 50.577], ["M6", 38.352, 53.277],
    ["M6", 38.352, 55.977], ["M6", 38.352, 58.677], ["M6", 38.352, 61.377], ["M6", 38.352, 64.077],
    ["M6", 38.352, 66.777], ["M6", 38.352, 69.477], ["M6", 38.352, 72.177], ["M6", 38.352, 74.877],
    ["M6", 38.352, 77.577], ["M6", 38.352, 80.277], ["M6", 38.352, 82.977], ["M6", 38.352, 85.677],
    ["M6", 38.352, 88.377], ["M6", 38.352, 91.077], ["M6", 38.352, 93.777], ["M6", 38.352, 96.477],
    ["M6", 50.352, 1.977], ["M6", 50.352, 4.677], ["M6", 50.352, 7.377], ["M6", 50.352, 10.077],
    ["M6", 50.352, 12.777], ["M6", 50.352, 15.477], ["M6", 50.352, 18.177], ["M6", 50.352, 20.877],
    ["M6", 50.352, 23.577], ["M6", 50.352, 26.277], ["M6", 50.352, 28.977], ["M6", 50.352, 31.677],
    ["M6", 50.352, 34.377], ["M6", 50.352, 37.077], ["M6", 50.352, 39.777], ["M6", 50.352, 42.477],
    ["M6", 50.352, 45.177], ["M6", 50.352, 47.877], ["M6", 50.352, 50.577], ["M6", 50.352, 53.277],
    ["M6", 50.352, 55.977], ["M6", 50.352, 58.677], ["M6", 50.352, 61.377], ["M6", 50.352, 64.077],
    ["M6", 50.352, 66.777], ["M6", 50.352, 69.477], ["M6", 50.352, 72.177], ["M6", 50.352, 74.877],
    ["M6", 50.352, 77.577], ["M6", 50.352, 80.277], ["M6", 50.352, 82.977], ["M6", 50.352, 85.677],
    ["M6", 50.352, 88.377], ["M6", 50.352, 91.077], ["M6", 50.352, 93.777], ["M6", 50.352, 96.477],
    ["M6", 62.352, 1.977], ["M6", 62.352, 4.677], ["M6", 62.352, 7.377], ["M6", 62.352, 10.077],
    ["M6", 62.352, 12.777], ["M6", 62.352, 15.477], ["M6", 62.352, 18.177], ["M6", 62.352, 20.877],
    ["M6", 62.352, 23.577], ["M6", 62.352, 26.277], ["M6", 62.352, 28.977], ["M6", 62.352, 31.677],
    ["M6", 62.352, 34.377], ["M6", 62.352, 37.077], ["M6", 62.352, 39.777], ["M6", 62.352, 42.477],
    ["M6", 62.352, 45.177], ["M6", 62.352, 47.877], ["M6", 62.352, 50.577], ["M6", 62.352, 53.277],
    ["M6", 62.352, 55.977], ["M6", 62.352, 58.677], ["M6", 62.352, 61.377], ["M6", 62.352, 64.077],
    ["M6", 62.352, 66.777], ["M6", 62.352, 69.477], ["M6", 62.352, 72.177], ["M6", 62.352, 74.877],
    ["M6", 62.352, 77.577], ["M6", 62.352, 80.277], ["M6", 62.352, 82.977], ["M6", 62.352, 85.677],
    ["M6", 62.352, 88.377], ["M6", 62.352, 91.077], ["M6", 62.352, 93.777], ["M6", 62.352, 96.477],
    ["M6", 75.852, 1.977], ["M6", 75.852, 4.677], ["M6", 75.852, 7.377], ["M6", 75.852, 10.077],
    ["M6", 75.852, 12.777], ["M6", 75.852, 15.477], ["M6", 75.852, 18.177], ["M6", 75.852, 20.877],
    ["M6", 75.852, 23.577], ["M6", 75.852, 26.277], ["M6", 75.852, 28.977], ["M6", 75.852, 31.677],
    ["M6", 75.852, 34.377], ["M6", 75.852, 37.077], ["M6", 75.852, 39.777], ["M6", 75.852, 42.477],
    ["M6", 75.852, 45.177], ["M6", 75.852, 47.877], ["M6", 75.852, 50.577], ["M6", 75.852, 53.277],
    ["M6", 75.852, 55.977], ["M6", 75.852, 58.677], ["M6", 75.852, 61.377], ["M6", 75.852, 64.077],
    ["M6", 75.852, 66.777], ["M6", 75.852, 69.477], ["M6", 75.852, 72.177], ["M6", 75.852, 74.877],
    ["M6", 75.852, 77.577], ["M6", 75.852, 80.277], ["M6", 75.852, 82.977], ["M6", 75.852, 85.677],
    ["M6", 75.852, 88.377], ["M6", 75.852, 91.077], ["M6", 75.852, 93.777], ["M6", 75.852, 96.477],
    ["M6", 90.152, 1.977], ["M6", 90.152, 4.677], ["M6", 90.152, 7.377], ["M6", 90.152, 10.077],
    ["M6", 90.152, 12.777], ["M6", 90.152, 15.477], ["M6", 90.152, 18.177], ["M6", 90.152, 20.877],
    ["M6", 90.152, 23.577], ["M6", 90.152, 26.277], ["M6", 90.152, 28.977], ["M6", 90.152, 31.677],
    ["M6", 90.152, 34.377], ["M6", 90.152, 37.077], ["M6", 90.152, 39.777], ["M6", 90.152, 42.477],
    ["M6", 90.152, 45.177], ["M6", 90.152, 47.877], ["M6", 90.152, 50.577], ["M6", 90.152, 53.277],
    ["M6", 90.152, 55.977], ["M6", 90.152, 58.677], ["M6", 90.152, 61.377], ["M6", 90.152, 64.077],
    ["M6", 90.152, 66.777], ["M6", 90.152, 69.477], ["M6", 90.152, 72.177], ["M6", 90.152, 74.877],
    ["M6", 90.152, 77.577], ["M6", 90.152, 80.277], ["M6", 90.152, 82.977], ["M6", 90.152, 85.677],
    ["M6", 90.152, 88.377], ["M6", 90.152, 91.077], ["M6", 90.152, 93.777], ["M6", 90.152, 96.477],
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
    ["M6", 9.848, 98.793], ["M6", 24.148, 1.593], ["M6", 24.148, 4.293], ["M6", 24.148, 6.993],
    ["M6", 24.148, 9.693], ["M6", 24.148, 12.393], ["M6", 24.148, 15.093], ["M6", 24.148, 17.793],
    ["M6", 24.148, 20.493], ["M6", 24.148, 23.193], ["M6", 24.148, 25.893], ["M6", 24.148, 28.593],
    ["M6", 24.148, 31.293], ["M6", 24.148, 33.993], ["M6", 24.148, 36.693], ["M6", 24.148, 39.393],
    ["M6", 24.148, 42.093], ["M6", 24.148, 44.793], ["M6", 24.148, 47.493], ["M6", 24.148, 50.193],
    ["M6", 24.148, 52.893], ["M6", 24.148, 55.593], ["M6", 24.148, 58.293], ["M6", 24.148, 60.993],
    ["M6", 24.148, 63.693], ["M6", 24.148, 66.393], ["M6", 24.148, 69.093], ["M6", 24.148, 71.793],
    ["M6", 24.148, 74.493], ["M6", 24.148, 77.193], ["M6", 24.148, 79.893], ["M6", 24.148, 82.593],
    ["M6", 24.148, 85.293], ["M6", 24.148, 87.993], ["M6", 24.148, 90.693], ["M6", 24.148, 93.393],
    ["M6", 24.148, 96.093], ["M6", 24.148, 98.793], ["M6", 37.648, 1.593], ["M6", 37.648, 4.293],
    ["M6", 37.648, 6.993], ["M6", 37.648, 9.693], ["M6", 37.648, 12.393], ["M6", 37.648, 15.093],
    ["M6", 37.648, 17.793], ["M6", 37.648, 20.493], ["M6", 37.648, 23.193], ["M6", 37.648, 25.893],
    ["M6", 37.648, 28.593], ["M6", 37.648, 31.293], ["M6", 37.648, 33.993], ["M6", 37.648, 36.693],
    ["M6", 37.648, 39.393], ["M6", 37.648, 42.093], ["M6", 37.648, 44.793], ["M6", 37.648, 47.493],
    ["M6", 37.648, 50.193], ["M6", 37.648, 52.893], ["M6", 37.648, 55.593], ["M6", 37.648, 58.293],
    ["M6", 37.648, 60.993], ["M6", 37.648, 63.693], ["M6", 37.648, 66.393], ["M6", 37.648, 69.093],
    ["M6", 37.648, 71.793], ["M6", 37.648, 74.493], ["M6", 37.648, 77.193], ["M6", 37.648, 79.893],
    ["M6", 37.648, 82.593], ["M6", 37.648, 85.293], ["M6", 37.648, 87.993], ["M6", 37.648, 90.693],
    ["M6", 37.648, 93.393], ["M6", 37.648, 96.093], ["M6", 37.648, 98.793], ["M6", 49.648, 1.593],
    ["M6", 49.648, 4.293], ["M6", 49.648, 6.993], ["M6", 49.648, 9.693], ["M6", 49.648, 12.393],
    ["M6", 49.648, 15.093], ["M6", 49.648, 17.793], ["M6", 49.648, 20.493], ["M6", 49.648, 23.193],
    ["M6", 49.648, 25.893], ["M6", 49.648, 28.593], ["M6", 49.648, 31.293], ["M6", 49.648, 33.993],
    ["M6", 49.648, 36.693], ["M6", 49.648, 39.393], ["M6", 49.648, 42.093], ["M6", 49.648, 44.793],
    ["M6", 49.648, 47.493], ["M6", 49.648, 50.193], ["M6", 49.648, 52.893], ["M6", 49.648, 55.593],
    ["M6", 49.648, 58.293], ["M6", 49.648, 60.993], ["M6", 49.648, 63.693], ["M6", 49.648, 66.393],
    ["M6", 49.648, 69.093], ["M6", 49.648, 71.793], ["M6", 49.648, 74.493], ["M6", 49.648, 77.193],
    ["M6", 49.648, 79.893], ["M6", 49.648, 82.593], ["M6", 49.648, 85.293], ["M6", 49.648, 87.993],
    ["M6", 49.648, 90.693], ["M6", 49.648, 93.393], ["M6", 49.648, 96.093], ["M6", 49.648, 98.793],
    ["M6", 61.648, 1.593], ["M6", 61.648, 4.293], ["M6", 61.648, 6.993], ["M6", 61.648, 9.693],
    ["M6", 61.648, 12.393], ["M6", 61.648, 15.093], ["M6", 61.648, 17.793], ["M6", 61.648, 20.493],
    ["M6", 61.648, 23.193], ["M6", 61.648, 25.893], ["M6", 61.648, 28.593], ["M6", 61.648, 31.293],
    ["M6", 61.648, 33.993], ["M6", 61.648, 36.693], ["M6", 61.648, 39.393], ["M6", 61.648, 42.093],
    ["M6", 61.648, 44.793], ["M6", 61.648, 47.493], ["M6", 61.648, 50.193], ["M6", 61.648, 52.893],
    ["M6", 61.648, 55.593], ["M6", 61.648, 58.293], ["M6", 61.648, 60.993], ["M6", 61.648, 63.693],
    ["M6", 61.648, 66.393], ["M6", 61.648, 69.093], ["M6", 61.648, 71.793], ["M6", 61.648, 74.493],
    ["M6", 61.648, 77.193], ["M6", 61.648, 79.893], ["M6", 61.648, 82.593], ["M6", 61.648, 85.293],
    ["M6", 61.648, 87.993], ["M6", 61.648, 90.693], ["M6", 61.648, 93.393], ["M6", 61.648, 96.093],
    ["M6", 61.648, 98.793], ["M6", 75.148, 1.593], ["M6", 75.148, 4.293], ["M6", 75.148, 6.993],
    ["M6", 75.148, 9.693], ["M6", 75.148, 12.393], ["M6", 75.148, 15.093], ["M6", 75.148, 17.793],
    ["M6", 75.148, 20.493], ["M6", 75.148, 23.193], ["M6", 75.148, 25.893], ["M6", 75.148, 28.593],
    ["M6", 75.148, 31.293], ["M6", 75.148, 33.993], ["M6", 75.148, 36.693], ["M6", 75.148, 39.393],
    ["M6", 75.148, 42.093], ["M6", 75.148, 44.793], ["M6", 75.148, 47.493], ["M6", 75.148, 50.193],
    ["M6", 75.148, 52.893], ["M6", 75.148, 55.593], ["M6", 75.148, 58.293], ["M6", 75.148, 60.993],
    ["M6", 75.148, 63.693], ["M6", 75.148, 66.393], ["M6", 75.148, 69.093], ["M6", 75.148, 71.793],
    ["M6", 75.148, 74.493], ["M6", 75.148, 77.193], ["M6", 75.148, 79.893], ["M6", 75.148, 82.593],
    ["M6", 75.148, 85.293], ["M6", 75.148, 87.993], ["M6", 75.148, 90.693], ["M6", 75.148, 93.393],
    ["M6", 75.148, 96.093], ["M6", 75.148, 98.793], ["M6", 89.448, 1.593], ["M6", 89.448, 4.293],
    ["M6", 89.448, 6.993], ["M6", 89.448, 9.693], ["M6", 89.448, 12.393], ["M6", 89.448, 15.093],
    ["M6", 89.448, 17.793], ["M6", 89.448, 20.493], ["M6", 89.448, 23.193], ["M6", 89.448, 25.893],
    ["M6", 89.448, 28.593], ["M6", 89.448, 31.293], ["M6", 89.448, 33.993], ["M6", 89.448, 36.693],
    ["M6", 89.448, 39.393], ["M6", 89.448, 42.093], ["M6", 89.448, 44.793], ["M6", 89.448, 47.493],
    ["M6", 89.448, 50.193], ["M6", 89.448, 52.893], ["M6", 89.448, 55.593], ["M6", 89.448, 58.293],
    ["M6", 89.448, 60.993], ["M6", 89.448, 63.693], ["M6", 89.448, 66.393], ["M6", 89.448, 69.093],
    ["M6", 89.448, 71.793], ["M6", 89.448, 74.493], ["M6", 89.448, 77.193], ["M6", 89.448, 79.893],
    ["M6", 89.448, 82.593], ["M6", 89.448, 85.293], ["M6", 89.448, 87.993], ["M6", 89.448, 90.693],
    ["M6", 89.448, 93.393], ["M6", 89.448, 96.093], ["M6", 89.448, 98.793],
]
