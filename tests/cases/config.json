{
  "name": "config",
  "bench": true,
  "cycles": 5200,
  "seed": 19,
  "setup": [
    [
      2,
      128
    ]
  ],
  "frames": [
    {
      "lines": 4,
      "period": 100,
      "width": 128,
      "offsets": [
        0,
        4,
        8,
        2
      ]
    },
    {
      "lines": 4,
      "period": 100,
      "width": 128,
      "offsets": [
        0,
        4,
        8,
        2
      ],
      "frame_lanes": [
        1,
        4,
        4,
        4
      ]
    },
    {
      "lines": 4,
      "period": 100,
      "width": 128,
      "offsets": [
        0,
        4,
        8,
        2
      ],
      "frame_lanes": [
        1,
        4,
        4,
        4
      ]
    },
    {
      "lines": 4,
      "period": 100,
      "width": 128,
      "offsets": [
        0,
        4,
        8,
        2
      ],
      "frame_lanes": [
        2,
        4,
        4,
        4
      ]
    },
    {
      "lines": 4,
      "period": 100,
      "width": 128,
      "offsets": [
        0,
        4,
        8,
        2
      ],
      "frame_lanes": [
        2,
        4,
        4,
        4
      ]
    },
    {
      "lines": 4,
      "period": 100,
      "width": 128,
      "offsets": [
        0,
        4,
        8,
        2
      ],
      "frame_lanes": [
        4,
        4,
        4,
        4
      ]
    },
    {
      "lines": 4,
      "period": 100,
      "width": 128,
      "offsets": [
        0,
        4,
        8,
        2
      ],
      "frame_lanes": [
        4,
        4,
        4,
        4
      ]
    }
  ],
  "errors": [
    [
      1,
      1,
      1,
      0,
      3,
      0
    ],
    [
      1,
      1,
      1,
      2,
      10,
      1
    ],
    [
      1,
      1,
      1,
      3,
      40,
      0
    ],
    [
      3,
      2,
      2,
      1,
      7,
      1
    ],
    [
      3,
      2,
      2,
      1,
      50,
      0
    ],
    [
      0,
      1,
      1,
      1,
      20,
      1,
      251
    ],
    [
      0,
      1,
      1,
      1,
      21,
      1,
      251
    ],
    [
      0,
      1,
      1,
      1,
      22,
      1,
      251
    ],
    [
      0,
      1,
      1,
      1,
      23,
      1,
      251
    ],
    [
      0,
      1,
      3,
      0,
      30,
      0
    ],
    [
      0,
      1,
      3,
      0,
      31,
      1
    ],
    [
      0,
      1,
      3,
      0,
      32,
      0
    ]
  ],
  "cuts": [
    [
      0,
      1,
      2,
      60
    ],
    [
      2,
      2,
      1,
      62
    ],
    [
      1,
      3,
      2,
      58
    ]
  ],
  "events": [
    {
      "kind": "config",
      "at": {
        "section": 0,
        "frame": 2,
        "line": 3,
        "word": 20
      },
      "address": 1,
      "data": 176
    },
    {
      "kind": "config",
      "at": {
        "section": 0,
        "frame": 4,
        "line": 3,
        "word": 20
      },
      "address": 1,
      "data": 240
    }
  ],
  "phases": 4
}
