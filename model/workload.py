# ============================================================================
# workload.py  Lidar scan workload for the sustained-rate run
# ============================================================================

import argparse
import sys

import numpy as np

# ============================================================================
# Scan model
# ============================================================================

BEAMS_UPPER        = np.linspace(2.0, -8.33, 32)     # degrees, 1/3 degree spacing
BEAMS_LOWER        = np.linspace(-8.83, -24.33, 32)  # degrees, 1/2 degree spacing
AZIMUTH_STEP       = 0.17                            # degrees
SENSOR_HEIGHT      = 1.73                            # m above the ground
MAXIMUM_RANGE      = 100.0                           # m
RANGE_NOISE        = 0.02                            # m, one sigma
NOISE_SEED         = 1

# Street canyon: two facades, two cars and a pole, boxes as (low corner, high corner) in m
SCENE = (
    ((-40.0,  7.0, 0.0), (60.0,  7.5, 8.0)),
    ((-40.0, -9.5, 0.0), (60.0, -9.0, 8.0)),
    ((  8.0, -3.0, 0.0), (12.5, -1.2, 1.5)),
    (( 15.0,  2.0, 0.0), (19.5,  3.8, 1.6)),
    ((  5.0,  5.5, 0.0), ( 5.3,  5.8, 4.0)),
)

# ============================================================================
# Voxel grid and tiles
# ============================================================================

VOXEL_SIZE         = 0.1      # m, cubic
SENSOR_VOXEL_X     = 2048
SENSOR_VOXEL_Y     = 2048
GROUND_VOXEL_Z     = 3        # ground plane at z index 3, so z 0..63 spans -0.3 m to 6.1 m
TILE_EXTENT        = 32       # voxels in x and y, all 64 in z

# ============================================================================
# Measured window
# ============================================================================

TABLE_ENTRIES      = 8 * 1024
WINDOW_START_LOAD  = 0.40
WINDOW_END_LOAD    = 0.60
LOAD_LIMIT         = 896 * 8  # reset load limit, all banks


def cast_rays():
    elevation = np.radians(np.concatenate([BEAMS_UPPER, BEAMS_LOWER]))
    azimuth = np.radians(np.arange(0.0, 360.0, AZIMUTH_STEP))
    elevation_grid, azimuth_grid = np.meshgrid(elevation, azimuth, indexing="ij")
    direction = np.stack([np.cos(elevation_grid) * np.cos(azimuth_grid),
                          np.cos(elevation_grid) * np.sin(azimuth_grid),
                          np.sin(elevation_grid)], axis=-1).reshape(-1, 3)
    origin = np.array([0.0, 0.0, SENSOR_HEIGHT])

    # Ground plane
    downward = direction[:, 2] < 0
    distance = np.where(downward, -SENSOR_HEIGHT / np.where(downward, direction[:, 2], -1.0), np.inf)

    # Boxes, slab test
    with np.errstate(divide="ignore", invalid="ignore"):
        for low, high in SCENE:
            near_plane = (np.array(low) - origin) / direction
            far_plane = (np.array(high) - origin) / direction
            entry = np.nanmax(np.minimum(near_plane, far_plane), axis=1)
            leave = np.nanmin(np.maximum(near_plane, far_plane), axis=1)
            hit = (leave >= entry) & (entry > 0)
            distance = np.minimum(distance, np.where(hit, entry, np.inf))

    returned = distance < MAXIMUM_RANGE
    noise = np.random.default_rng(NOISE_SEED).normal(0.0, RANGE_NOISE, int(returned.sum()))
    return origin + direction[returned] * (distance[returned] + noise)[:, None]


def voxelize(points):
    grid = np.floor(points / VOXEL_SIZE).astype(np.int64)
    grid[:, 0] += SENSOR_VOXEL_X
    grid[:, 1] += SENSOR_VOXEL_Y
    grid[:, 2] += GROUND_VOXEL_Z
    inside = ((grid[:, 0] >= 0) & (grid[:, 0] < 4096) & (grid[:, 1] >= 0) & (grid[:, 1] < 4096)
              & (grid[:, 2] >= 0) & (grid[:, 2] < 64))
    return np.unique(grid[inside], axis=0)


def neighbourhood(voxel):
    x, y, z = voxel
    for dz in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= x + dx < 4096 and 0 <= y + dy < 4096 and 0 <= z + dz < 64:
                    yield (x + dx, y + dy, z + dz)


def new_outputs(voxels):
    """Count of keys each voxel adds to the table, in stream order."""
    seen = set()
    added = []
    for voxel in voxels:
        before = len(seen)
        seen.update(neighbourhood(voxel))
        added.append(len(seen) - before)
    return np.array(added)


def packed(voxel):
    x, y, z = voxel
    return (z << 24) | (y << 12) | x


def split_tiles(voxels, extent=TILE_EXTENT):
    tile_x = (voxels[:, 0] - SENSOR_VOXEL_X) // extent
    tile_y = (voxels[:, 1] - SENSOR_VOXEL_Y) // extent
    tiles = {}
    for key in sorted(set(zip(tile_x.tolist(), tile_y.tolist()))):
        members = voxels[(tile_x == key[0]) & (tile_y == key[1])]
        order = np.argsort([packed(voxel) for voxel in members.tolist()], kind="stable")
        tiles[key] = [tuple(voxel) for voxel in members[order].tolist()]
    return tiles


# ============================================================================
# Tile choice
# ============================================================================

def survey(tiles):
    rows = []
    for key, voxels in tiles.items():
        added = new_outputs(voxels)
        rows.append((key, len(voxels), int(added.sum()), added))
    return rows


def choose_tile(rows):
    """Hardest tile that still has a 40% to 60% load window: highest new outputs per voxel."""
    eligible = [row for row in rows if row[2] >= WINDOW_END_LOAD * TABLE_ENTRIES]
    return max(eligible, key=lambda row: row[2] / row[1]), len(eligible)


def window(added):
    load = np.cumsum(added)
    start = int(np.searchsorted(load, WINDOW_START_LOAD * TABLE_ENTRIES, side="left")) + 1
    end = int(np.searchsorted(load, WINDOW_END_LOAD * TABLE_ENTRIES, side="left")) + 1
    return start, end


# ============================================================================
# Output
# ============================================================================

def write_hex(path, voxels, preload, total, command):
    with open(path, "w") as handle:
        handle.write(f"// workload.hex  generated by: {command}\n")
        handle.write("// One voxel per line, 47 bits: {index[16:0], coord[29:0]}, coord = {z[5:0], y[11:0], x[11:0]}.\n")
        handle.write(f"// Voxels 0 to {preload - 1} preload the table, voxels {preload} to {total - 1} are the measured window.\n")
        for index, voxel in enumerate(voxels[:total]):
            handle.write(f"{(index << 30) | packed(voxel):012x}\n")


def write_window(path, preload, total, command):
    with open(path, "w") as handle:
        handle.write(f"// workload_window.hex  generated by: {command}\n")
        handle.write("// Word 0: voxels in the preload part. Word 1: voxels in the whole workload.\n")
        handle.write(f"{preload:08x}\n{total:08x}\n")


def write_text(path, report, command):
    description = [
        f"workload.txt  generated by: {command}",
        "",
        "The workload is one tile of a synthetic lidar frame. A 64-beam scanner (elevations +2.0 to -8.33 degrees",
        "in 32 even steps, then -8.83 to -24.33 degrees in 32 even steps, azimuth step 0.17 degrees, 100 m range,",
        "2 cm range noise) sits 1.73 m above a flat ground in a street with facades at y = +7.0 m and y = -9.0 m,",
        "two cars and a pole. Returns are binned into 0.1 m cubic voxels, the sensor at voxel (2048, 2048) and the",
        "ground at z = 3. Tiles are 32 x 32 voxels in x and y with all 64 z levels, the largest power of two whose",
        "busiest tile in the frame stays under the reset load limit of 7,168 entries.",
        "",
        "The workload tile is the tile with the most new outputs per voxel among those whose outputs reach 60% of",
        "the 8,192 table entries, so it is the hardest tile that has a window at 50% load. Its voxels are streamed",
        "in ascending packed coordinate {z, y, x} with input index 0, 1, 2 and so on. The preload part ends with",
        "the voxel that brings the table to 40% load (3,277 live entries), and the measured window ends with the",
        "voxel that brings it to 60% (4,915). The table starts swept, in one epoch, with the reset configuration.",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(description + report) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases", metavar="DIRECTORY")
    arguments = parser.parse_args()
    command = "python3 model/workload.py --out tests/cases"

    points = cast_rays()
    voxels = voxelize(points)
    tiles = split_tiles(voxels)
    rows = survey(tiles)

    frame_voxels = sum(row[1] for row in rows)
    frame_outputs = sum(row[2] for row in rows)
    busiest = max(row[2] for row in rows)
    busiest_double = max(row[2] for row in survey(split_tiles(voxels, 2 * TILE_EXTENT)))
    if busiest >= LOAD_LIMIT or busiest_double < LOAD_LIMIT:
        print(f"error: tile extent {TILE_EXTENT} does not fit the load limit "
              f"(busiest {busiest}, at twice the extent {busiest_double})")
        return 1
    (tile_key, tile_voxels, tile_outputs, added), eligible = choose_tile(rows)
    voxels = tiles[tile_key]
    preload, total = window(added)
    window_added = added[preload:total]
    window_ratio = window_added.mean()
    window_load = (np.cumsum(added)[preload:total] - window_added / 2).mean() / TABLE_ENTRIES

    report = [
        f"points                        {len(points)}",
        f"voxels in frame               {frame_voxels}",
        f"tiles                         {len(rows)} of {TILE_EXTENT} x {TILE_EXTENT} x 64 voxels",
        f"busiest tile outputs          {busiest} (load limit {LOAD_LIMIT}, {busiest_double} at twice the extent)",
        f"frame new outputs per voxel   {frame_outputs / frame_voxels:.2f}",
        f"tiles reaching 60% load       {eligible}",
        f"workload tile                 x {tile_key[0]}, y {tile_key[1]} (tile units from the sensor)",
        f"tile voxels, outputs          {tile_voxels}, {tile_outputs}",
        f"tile new outputs per voxel    {tile_outputs / tile_voxels:.2f}",
        f"preload voxels                {preload}",
        f"measured voxels               {total - preload}",
        f"workload voxels               {total}",
        f"window new outputs per voxel  {window_ratio:.2f}",
        f"window mean table load        {100 * window_load:.1f}%",
        f"table load at window ends     {100 * np.cumsum(added)[preload - 1] / TABLE_ENTRIES:.1f}% to "
        f"{100 * np.cumsum(added)[total - 1] / TABLE_ENTRIES:.1f}%",
    ]
    if frame_outputs / frame_voxels > 5:
        report.append("NOTE frame new outputs per voxel above 5: one coordinate per cycle caps a whole frame"
                      " below one voxel per 5 cycles")
    if window_ratio > 4.5:
        report.append("NOTE window new outputs per voxel above the bound of 4.5")
    print("\n".join(report))

    write_hex(f"{arguments.out}/workload.hex", voxels, preload, total, command)
    write_window(f"{arguments.out}/workload_window.hex", preload, total, command)
    write_text(f"{arguments.out}/workload.txt", report, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
