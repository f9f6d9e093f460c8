# Digests of every layer but the wiring masks, written by eco/base_check.py --write
1/0 61538cf0304af7e9b09abb11dbb40631bc2cf4872710b852d0bc801d66bdfac5
1/22 8b7462bac090106afae3c186e8326b89e1186aaadf77d81617d93ff23e659f3f
1/23 aae3a0c94ae70d28d4849b54cc21300b99f57fe172e32a76ada93b5275cd3c7e
111/0 3f8d4ec06cad0f75d954b8040467ba1843bd6b78ee10fec6586005b08976a400
14/0 969e886d2af1e9d13f43c71f60eca3b4fc511eb3c7bc74a413232150097de0c9
16/0 e314104f9087e3d86db4f3dc7d3cdc8da722df88ec0e0f694aed0713f3ca6427
189/4 16d54ffc7b17f9fecff607c032151454b3b8718852dad5a7c686869caed5207d
235/4 32f3f47357b91b5fff5dbd5c16e5b39d51efbf5aa98efc2a0915ebd99274dda9
25/0 c00717acc7a34488628c372f9cd02762e99cbc6b49f323b110627f0088c7ba6e
28/0 fcdaa35c846ef36a08624d01876078c64b46b5f33c39dd390e80c9becee9c57f
31/0 2e1e533ee5d3a84adba1bd18cd5469803fbf84d7844e901dcbea573f2eb9b610
39/0 f7fcdc072ea7995b6a667580e0b9452a4bcbd9d133dcbcc155c588b2d8aa0636
39/4 f2706afba27ba0c9ee7e3ba070b074bab4a6b752005709629071b964ed2ca336
40/0 0460bdc4df5016343f171dd610530e53262cac92e85655a0451de82666450551
41/0 e90fef66d9de18393faa87953c2e4737fe738574721680cf4d0f0a756534f4b0
44/0 892b479c26f2e41fe0192b9a9ab379b86eec5316b29ba6bd1cc0a50fdda8d533
5/0 ae32a5ae33f0570da629371c60af0f329c4e5960e16a1e9e8ae3709340dd2fd5
5/22 789da1478ad3242c89310583cfbaac6143adae0b7ec14efeec5132e63a18843d
5/23 aae3a0c94ae70d28d4849b54cc21300b99f57fe172e32a76ada93b5275cd3c7e
6/0 16283c835dde9830d0881cb5e3e4080aa4aad9a63e2ea5767c51b7b351831543
63/0 bf2d34b1f0140b8fa93a1fe7f64b165b6979efbf222dc2e2265666a23fbba8ae
9/0 e225d46d4d74a0cf0a32bbd9de09ff9c3633fa2b272f8a747ccaa1cd679b00c9
99/31 8eb3e0ebe66343294a7cd9d56824fd8d3ea9c637fe838f47cc4ff0de4c77b61f
